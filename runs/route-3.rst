route-3: scan enable slew margin
================================

The flow of route-2 with a 30% slew margin for the repair at global route, on the nets under case
analysis (``repair_design -case_ports -slew_margin 30``), to meet the 13 scan enable pins that sign-off
read over the limit. The scan enable driver ``rebuffer2527`` kept its INVx1, so the margin did not
reach that net.

::

   Global route: no edge short of tracks, 1081 gcell edges above the derated capacity
   Router violations: 0
   func_slow   setup WNS +40.1   hold WNS +32.6
   func_fast   setup WNS +195.9  hold WNS +2.8
   latest sink 334.5 ps (u_header_buffer.u_hb2.u_macro/clk), earliest 241.7 ps, limit 350 ps

These figures are the flow's own extraction. Sign-off's electrical check of this layout still fails
on the same net::

   FAIL  electrical   11 of 13 items passed, 233 s
         fail slew/func/SS: 14 pins over; worst u_header_gate.u_cell/SE 0.4786 ns (at most 0.32)

The next step is to size that driver up by hand in the ECO stage, or to have repair read the slews
that sign-off reads.
