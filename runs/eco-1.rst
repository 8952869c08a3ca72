eco-1: receive queue enable, metal only, on the 1.0625 GHz grade
================================================================

ECO 1 (doc/plan.rst, ECO 1: receive queue enable) is made by ``make eco`` (flow/eco1.tcl with
eco/eco1_gates.tcl) on the routed database of the 1.0625 GHz grade with its spare cells
(build/flow/6_final.odb). This record gives release 1.4's mapping, as built at commit 0fb184b and
signed off in run signoff-11 (runs/signoff-11.rst); release 1.3's mapping, which failed sign-off,
follows at the end with what it missed.

Release 1.4 mapping
-------------------

177 spare cells in 25 of the 71 groups carry the change: 23 flops, 111 gates of the list (two of
them built from two-input gates) and 43 buffering cells that the script added (25 repeaters on
long wires before the route and 2 after it, 11 clock buffers and 5 hold buffers). The script took
the wires off the 297 nets whose connections changed; no cell was added, moved, resized or
removed, and fill stayed. Spares in use by master, from ``make spares-report GRADE=eco1``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Used of
     - Carries
   * - SDFHx1
     - 23 of 142
     - 8 enable bits, the held match, 7 held and 7 presented write data bits
   * - INVx2
     - 31 of 142
     - list inverters
   * - NAND2x1
     - 23 of 142
     - match tree, write strobe, inverters where no INVx2 was near
   * - AO22x1
     - 19 of 142
     - ingress select (8 with its last level twice), held-data keep/take selects (7), read ORs
       where no AO21 was near (4)
   * - BUFx4
     - 19 of 71
     - repeaters and clock buffers
   * - BUFx2
     - 14 of 71
     - list buffers, repeaters and clock buffers
   * - NOR2x1
     - 12 of 142
     - match tree, write strobe
   * - OA21x2
     - 11 of 71
     - repeaters (inputs joined)
   * - OAI21x1, AOI21x1, AO21x1
     - 8, 6, 6 of 71
     - next value of each enable bit, read ORs
   * - XOR2x1
     - 5 of 71
     - hold buffers (other input tied low)

A list gate lies a median 20.0 um from the point that balances its connections (90% within
44.4 um, at most 60.4 um), and its longest connection is a median 53.5 um (at most 137 um). Twelve
gates took another type that serves and two AOI21 were built from two-input gates, where nothing
of the type lay within 40 um.

Registers. Each spare flop that implements a register of the patched RTL was renamed in place to
that register's instance name in the patched synthesis (build/eco1/flow/eco1_registers.txt):

::

   spare_g02_sdfhx1_1  u_ring_node.access_queue_enable$_DFFE_PP_
   spare_g02_sdfhx1_0  u_ring_node.held_data[1]$_DFFE_PP_      spare_g39_sdfhx1_0  u_ring_node.access_wdata[1]$_DFFE_PP_
   spare_g39_sdfhx1_1  u_ring_node.held_data[2]$_DFFE_PP_      spare_g57_sdfhx1_0  u_ring_node.access_wdata[2]$_DFFE_PP_
   spare_g38_sdfhx1_1  u_ring_node.held_data[3]$_DFFE_PP_      spare_g38_sdfhx1_0  u_ring_node.access_wdata[3]$_DFFE_PP_
   spare_g57_sdfhx1_1  u_ring_node.held_data[4]$_DFFE_PP_      spare_g16_sdfhx1_0  u_ring_node.access_wdata[4]$_DFFE_PP_
   spare_g20_sdfhx1_1  u_ring_node.held_data[5]$_DFFE_PP_      spare_g20_sdfhx1_0  u_ring_node.access_wdata[5]$_DFFE_PP_
   spare_g16_sdfhx1_1  u_ring_node.held_data[6]$_DFFE_PP_      spare_g14_sdfhx1_1  u_ring_node.access_wdata[6]$_DFFE_PP_
   spare_g14_sdfhx1_0  u_ring_node.held_data[7]$_DFFE_PP_      spare_g40_sdfhx1_1  u_ring_node.access_wdata[7]$_DFFE_PP_
   spare_g40_sdfhx1_0  u_core_regs.queue_enable[0]$_DFFE_PP_   spare_g42_sdfhx1_0  u_core_regs.queue_enable[1]$_DFFE_PP_
   spare_g42_sdfhx1_1  u_core_regs.queue_enable[2]$_DFFE_PP_   spare_g28_sdfhx1_1  u_core_regs.queue_enable[3]$_DFFE_PP_
   spare_g28_sdfhx1_0  u_core_regs.queue_enable[4]$_DFFE_PP_   spare_g22_sdfhx1_0  u_core_regs.queue_enable[5]$_DFFE_PP_
   spare_g22_sdfhx1_1  u_core_regs.queue_enable[6]$_DFFE_PP_   spare_g47_sdfhx1_1  u_core_regs.queue_enable[7]$_DFFE_PP_

The database and its DEF write the brackets escaped (``\[1\]``), as they write every register of
the block; a first build that wrote them plain left 74 nets at those flops without parasitics in
sign-off's extraction, which reads a plain bracket as a bus bit.

Clocks. The enable bits hang on leaves of the register block's gated clock, the presented data
bits on leaves of the presented data's or the presented address's gate (the same enable, the RTL's
start of a core access), the held bits and the match on their registers' gates. A leaf carries new
flops directly up to 45 um a stub (55 um from an x12 driver) and 120 um of new wire (200 um from
an x12 driver); the eleven other flops each hang on a spare buffer within 15 um of it. No port
register takes a buffer for timing: the skid registers of bit 18 stay on their leaves.

Long wires. Before the route, 25 new connections that reached more than 55 um from a weak driver
(30 um from the ports' hold buffers) got a strong buffering spare about 40 um along the way: three
ring port data bits to their held flops, seven enable bits' wires to the ingress select and the
read ORs, the data bits' wires between the ring node's registers and the register block, the match
and the write strobe. After the route, four repair rounds on the script's own
extraction (build/eco1/flow/eco1_repairs.rpt) took the pins over 85% of the slew limit at SS on
nets that carry the ECO's loads (41 pins in the first round, none of the ECO's left over 300 ps in
the last) and the endpoints short of the hold target: five held-data inputs on the ring port
(``held_data[0]``, ``[3]`` to ``[5]`` and ``[7]``), each given an exclusive OR with its other input
low in front of it.

Timing before and after
-----------------------

Own extraction (flow/eco1.tcl's reports):

::

   Routed grade with spares, before ECO 1    setup func SS +26.0 ps   hold FF +11.1 ps
   ECO 1, release 1.4 mapping                 setup func SS +26.0 ps   hold FF +11.1 ps

The worst paths before and after are the grade's own (setup ``u_header_buffer.unclaimed[0]`` to
``slot_next[0]``, hold ``u_splitter.job[37]`` into the job store). The ingress select's worst path,
``rx_tuser[14]`` to ``u_splitter.head_beat[18]``, has +34.7 ps on this extraction (the path into
``spare_beat[18]`` more than +60 ps) with both skid registers on their own leaves.

Sign-off
--------

Run signoff-11 (runs/signoff-11.rst) made this layout in a fresh clone of commit 0fb184b, the same
DEF byte for byte as the working copy's, and signed it off with ``SIGNOFF_FLAGS=--record``:

::

   PASS  frozen       5 of 5 items passed        base layers, ports, pins, pin order and outline kept
   PASS  goals        7 of 7 items passed        cells_added 23, cells_removed 23 (the renamed flops),
                                                 cells_moved 0, cells_resized 0; nets_rerouted 681
   PASS  equiv        6 of 6 items passed        20,287 of 20,287 registers' next states equal to the
                                                 patched synthesis, 1,185 outputs, 2,385 macro inputs
   PASS  rtl          7 of 7 items passed        20,281 of 20,287 next states proved equal to the patched
                                                 RTL, no difference in 64 random runs of 20,000 cycles
   PASS  electrical   13 of 13 items passed      0 pins over; worst slew _091155_/A2 0.294 ns at SS (a
                                                 net of the grade, as in signoff-10)
   PASS  clocks       16 of 16 items passed      rx port registers within 19.2 ps of their mean arrival
                                                 at SS (at most 47); clock slew at TT 52.6 ps at
                                                 u_core_regs.queue_enable[1] (at most 60)
   PASS  slack        42 of 42 items passed      setup +34.6 ps (func SS), hold +7.1 ps (FF, both modes)
   PASS  bench, coverage, mutants, gatesim, crossings, routing, drc, lvs, power, ir (2.20%), ...
   SIGNOFF PASS rsb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst paths at sign-off: setup ``u_header_buffer.unclaimed[0]`` to ``slot_next[0]`` (+34.6 ps, the
grade's own path), hold ``ring_in_data[55]`` to ``u_ring_node.held_tag[7]`` (+7.1 ps) and
``u_ring_node.response_data[3]`` to ``held_data[0]`` (+7.3 ps). Against the grade's own sign-off
(signoff-10 and signoff-11, ``rsb``): setup +34.6 ps before and after; hold +5.5 ps before
(``held_tag[5]``, which the list's spare buffer takes to more than +7.1 ps) and +7.1 ps after;
insertion at SS 295.1 ps before and 339.0 ps after (``make layout-targets``, the latest sink an
enable bit behind its clock buffer); drop 2.20% before and after; clock slew at TT 51.7 ps before
and 52.6 ps after. Sign-off counts 681 nets whose wiring changed, against the 297 whose wires the
script took off: the router moved 384 neighbours' wires.

``make equiv GRADE=eco1`` proves the ECO's netlist equal to the patched RTL in two proofs (the
patched synthesis against the RTL, then the ECO's netlist against that synthesis with registers
paired by name), and its bad inputs (one ECO gate changed; an output gate) give differences
(tools/README.rst, runs/signoff-11.rst). ``make views-compare GRADE=eco1`` fails the two hw_awready
model items that runs/views-7.rst traces to the timing-model writer.


Gate-level run of the ECO's own test
------------------------------------

Sign-off's gate simulation runs the design description's twelve runs, and none of them writes
QUEUE_ENABLE. The patched bench's ``+test=queue_enable`` run, the extra bench of
signoff/rsb_eco1.toml, ran on the patched RTL alone. ``make gate-queue-enable GRADE=eco1`` runs it
on the netlist of the ECO's final database. The netlist is written from
build/eco1/flow/6_final.odb by scripts/write_netlist.tcl, as for the reset and scan checks, and
scripts/gate_bench.py runs it in the simulator with the kit's RVT cell models, the memory models of
tb/models and the patched bench in build/eco1/src/tb. The run is four-state from an unknown start,
without cell timing, at the grade's clk_core period (``+period_ns=0.941176``, added last as
sign-off adds it). The bench ties scan_en and scan_in low and holds test_mode low. The run passes
when its last line is BENCH PASS, no line reports BENCH FAIL or an error, and the simulator exits
with 0. A missing database or netlist, a build failure, a time-out (1,800 s) or a log that ends
otherwise fails. ``make gate-queue-enable-case`` runs the same on a netlist written with a bad input
applied to the database (tests/cases/gate_bench_netlist.tcl), and passes only when the bench
itself fails the run. Both goals are steps of ``make signoff GRADE=eco1``.

The database is the one handed off in release 1.4, copied from the main build folder (sha256
``39909b22...``). The netlist written from it equals, byte for byte, the 6_final.v that
flow/eco1.tcl wrote beside it. Runs at commit d55e02e with four threads, the eco1 goals through
the sign-off step runner (``make signoff GRADE=eco1 SIGNOFF_STEPS="gate-queue-enable
gate-queue-enable-case"``):

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist
     - Result
     - Simulation
   * - ``make gate-queue-enable GRADE=eco1``
     - final database
     - BENCH PASS
     - 4.2 s (goal 7 s)
   * - ``make gate-queue-enable-case GRADE=eco1``
     - write strobe gate ``spare_g14_nor2x1_1`` (net eco1_write) made a NAND2
       (tests/cases/equiv_eco1_write_strobe.tcl)
     - BENCH FAIL at 293 ns, so the goal passes
     - 1.1 s (goal 4 s)
   * - the same with ``GATE_BENCH_CASE=tests/cases/gate_bench_enable_bit.tcl``
     - ``u_core_regs.queue_enable[3]`` loads its own QN
     - BENCH FAIL at 293 ns, so the goal passes
     - 1.3 s
   * - ``make gate-queue-enable GRADE=compact GATE_BENCH_DB=``
     - compact derivative's synthesis netlist (equal to ECO 1's)
     - BENCH PASS
     - 3.2 s

The run on the handed-off netlist:

::

   run queue_enable, seed 1, clk_core period 0.941176 ns
   random enables: 40 writes, 118 packets discarded for a disabled queue, 11 disabled in flight (1 in mid-packet)
   write to QUEUE_ENABLE around the core reset: 0 CORE_RESET answers before it was carried out
   checked 668 packets, 557 bursts, 0 header beats, 371 doorbell and 306 completion latencies
   BENCH PASS

So the queue_enable test finds no functional miss in release 1.4's netlist. The patched RTL in the
same simulator printed the same four lines, figure for figure. Sign-off's Verilator runs of the RTL
give 38 writes and 93 discards (668 packets, 609 bursts), so that difference comes with the
simulator, not with the netlist.

Both bad inputs end the run with the same finding, before the test body writes QUEUE_ENABLE:

::

   [293000] core cycle 311, ring cycle 29: ring_out_data is unknown out of reset
   BENCH FAIL

We did not trace which register carries the unknown. In four states the bench sees it on the ring
output, 293 ns into the run. To see that the test also catches them by value, we ran the three netlists by
hand from a two-state start with random values (one seed), which the goals do not use. The good
netlist passed, the write strobe case failed with ``register 0108 reads 00000000, expected
0000003c`` at 2,563 ns and the enable bit case with ``register 0108 reads 00000008, expected
00000000`` at 463 ns.

Not checked here: other starts and seeds, and timing, since cells and wires have no delay in these
runs. The released bench's runs on this netlist are sign-off's gate simulation (signoff-11) and
were not repeated. A whole ``make signoff GRADE=eco1`` with the two new steps was not run.

The compact derivative
^^^^^^^^^^^^^^^^^^^^^^

The compact derivative (GRADE=compact) carries the patched RTL, and its sign-off is to run the
queue_enable test in its own runs. The twelve runs that a design description may hold are taken,
so eco/compact_tb.patch lets a run go on to a second test (``+then=NAME``) after the first one's
end-of-run checks, from both resets as at a run's start, with the model, the neighbours, the
settings and the random stream started again. scripts/eco_design.py writes the idle run as
``+test=idle +then=queue_enable`` into designs/rsb_compact.json. signoff/rsb_compact.toml does not
exist yet, so the bench was built by hand with Verilator (``--binary --timing``, the kit's cell
models for the cells that the RTL instantiates) on build/compact/src, and on a copy with
tests/cases/bench_queue_enable_write_ignored.patch applied, which drops QUEUE_ENABLE's write:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Simulated
     - Wall
   * - ``+test=idle``
     - patched
     - BENCH PASS
     - 5 us
     - 0.06 s
   * - ``+test=idle +then=queue_enable``
     - patched
     - BENCH PASS
     - 39 us
     - 0.37 s
   * - ``+test=queue_enable``
     - patched
     - BENCH PASS
     - 34 us
     - 0.37 s
   * - ``+test=idle``
     - write dropped
     - BENCH PASS
     - 5 us
     - 0.06 s
   * - ``+test=idle +then=queue_enable``
     - write dropped
     - BENCH FAIL at 5,623 ns, ``register 0108 reads 000000ff, expected 00000000``
     - 6 us
     - 0.07 s
   * - ``+test=queue_enable``
     - write dropped
     - BENCH FAIL at 463 ns, the same finding
     - 0.5 us
     - under 0.01 s

Each of the twelve runs with ``+then=queue_enable`` added passed on the patched RTL, and the
combined idle run passed from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3).
In three alternating timings, the twelve runs of the description took 5.6 to 6.0 s one after
another as released, and 6.1 to 6.5 s with the idle run carrying the test (a first pair, 6.8 and
6.7 s, is left out as a warm-up). The compact synthesis netlist
also passed the combined run in the simulator (``GATE_BENCH_RUN="+test=idle +then=queue_enable"``,
2.3 s).


Release 1.3 mapping (superseded)
--------------------------------

The rest of this record is release 1.3's, kept for what its mapping missed. Besides the items
below, its seven new held-data flops loaded the frame's data bits whenever their clock gate
opened, where the RTL loads them only on the take select: synthesis splits that register's load
condition between the clock gate and an AO32 in front of bit 0's D input. Sign-off's equivalence,
once it paired the registers by name, named exactly these seven next states as different, and the
project's equivalence run did the same in 27 s. A gate-level simulation written for the purpose
and not kept in the repository reached an output with it: QUEUE_ENABLE written with 0x01 while
the previous access was still finishing, then a write of 0xFE refused as busy, read back 0xFF on
that netlist and 0x01 on the patched RTL. The ECO's own test (the patched bench's queue_enable
run) runs on the RTL only, and sign-off's gate simulation runs the locked bench, which never writes
QUEUE_ENABLE, so no test ran the ECO's behaviour on its netlist; the equivalence proofs now cover
that. Release 1.4 adds the take select's AO22 to each held bit.

Mapping
^^^^^^^

155 spare cells carry the change: 23 flops and 132 gates in 27 of the 71 groups. The script took
the wires off the 282 nets whose connections changed; no cell was added, moved, resized or removed.

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
   * - SDFH (flops)
     - 23: 8 enable bits, the held match, 7 held and 7 presented write data bits
   * - BUF
     - 30
   * - INV
     - 35
   * - NAND2
     - 23
   * - AO22
     - 11
   * - NOR2
     - 10
   * - AOI21
     - 9
   * - OAI21
     - 8
   * - AO21
     - 6

Fifteen gates took another type that serves (AO21 as AO22 with its pins doubled, inverters as
NAND2 or AOI21 with their inputs joined), and five buffers were built as two inverters, where no
spare of the type lay within 40 um of the point that balances the gate's connections. A gate lies
a median 19.4 um from that point (90% within 72.7 um, at most 125.5 um), and its longest
connection is a median 54 um (at most 198 um, the ingress select's inputs from the register
block). Every flop is within 49.3 um of a leaf of its clock; the enable bits hang on the register
block's gated clock, the match and write data on the ring node's gated clocks of the registers
they extend. Each new flop joined the chain of its clock at the link nearest to it (chain 0 for
the enable bits, chain 7 for the ring side); the chain order is rewritten in
build/eco1/flow/scan_chains.txt, and ``make scan-shift GRADE=eco1`` shifts through it.

Timing before and after
^^^^^^^^^^^^^^^^^^^^^^^

Sign-off: setup +34.6 ps before (signoff-10) and after; hold +5.5 ps before, +2.7 ps after (the
spare buffer before ``held_tag[5]`` lifted the port path that was worst before, and the new held
flops moved the ring port paths into their leaves). Own extraction (flow/eco1.tcl's reports):

::

   Routed grade with spares, before ECO 1    setup func SS +26.0 ps   hold FF +11.1 ps
   ECO 1                                      setup func SS +26.0 ps   hold FF  +5.3 ps

Sign-off
^^^^^^^^

``make eco-signoff SIGNOFF_FLAGS=--record`` (``make signoff GRADE=eco1``) ran in signoff-10's clone
at commit e5cdcd0 on the layout above (the same DEF, byte for byte, as the working copy's):

::

   PASS  frozen       5 of 5 items passed        cells_added 0, cells_removed 0, cells_moved 0,
   PASS  goals                                   cells_resized 0, nets_rerouted 914
   PASS  slack        42 of 42 items passed      setup +34.6 ps (func SS), hold +2.7 ps (FF)
   PASS  bench, coverage, mutants, gatesim, crossings, routing, drc, lvs, power, ir (2.21%), ...
   OPEN  electrical   9 of 13 items passed       slew/func/SS: 60 pins over; worst spare_g05_nand2x1_1/B 0.5871 ns
   FAIL  clocks       12 of 16 items passed      port_skew/func/SS: u_splitter.spare_beat[18]/CLK 79 ps off the mean
                                                 (at most 47 ps); slew/TT: spare_g28_sdfhx1_1/CLK 72.4 ps (at most 60)
   FAIL  equiv        5 of 6 items passed        9 registers differ; 21 registers without a partner on each side
   FAIL  rtl          5 of 6 items passed        the same 9 and 21
   SIGNOFF FAIL rsb_eco1: 25 passed; failed: equiv, rtl, clocks; open: electrical

Sign-off counts 914 nets whose wiring changed, against the 282 whose wires the script took off:
the router moved 632 neighbours' wires. The equivalence and RTL comparisons pair registers by name
and find no partner for 21 of the 23 registers that the ECO implements on spare flops (8 enables,
the held match, 7 held and 7 presented data bits), and so name the 9 registers that those feed as
different. Renaming the spares to the registers' names in the
database passes the frozen check but counts each as a cell removed and one added in the goals (a
trial on one flop). ``make equiv GRADE=eco1`` gives the checker a netlist with the registers' names
(flow/eco1.tcl writes eco1_registers.txt, and the equivalence netlist takes them); it had found no
answer after 29 minutes and was stopped. ECO 1 therefore has no equivalence proof.

The project's checks in that clone (``make checks GRADE=eco1``): four-state reset on the patched
RTL and the ECO netlist PASS; scan shift through all 8 chains PASS (chain 0 with 2,870 flops, chain
7 with 208); layout targets PASS (99.40% of 20,388 flops gated, SLVT 4.66%, insertion 338.2 ps at
SS); power targets PASS (idle 0.70%, quarter 35.67%, full load 84.051 mW); spares PASS. Of the bad
inputs, the reset-x case fails to apply its patch (written for rtl/) to the patched copy.
``make views GRADE=eco1`` built the views; ``make views-compare GRADE=eco1`` fails two model items
(hw_awready input setup at SS with 40 ps edges, -3.05 ps, and with the port drivers, -2.23 ps; the
model optimistic, as runs/views-6.rst traces on the other grade).

What the mappings found
^^^^^^^^^^^^^^^^^^^^^^^

The first mappings made the address match at the register block from the address flops, whose
high bits sit 180 um away beside the ring's side of the block, and tapped the late take signal:
the crossing paths arrived 1.4 ns after the ring's edge (slack -1383 ps). The RTL change then
moved the match into the ring node as one held bit (eco/rtl.patch), the write strobe was built
from the handshake registers, and the ingress marks were made at the skid registers' inputs
(one AO21 after the select, instead of passing their input selects): -224 ps, then -155 ps.
Keeping each bit's gates in its flop's group, a buffer on the match flop's chain output and the
skid registers of bit 18 clocked through spare buffers (useful skew, 40 to 50 ps a buffer) gave
+8.6 ps, and sign-off's first timing run on that layout found the slew and hold items that the
last mapping cut: wires of 80 to 112 um from the ring-side flops to their clock leaves and to
their scan links (0.94 ns worst slew), and the ring port's hold into ``held_tag[5]`` at -5.2 ps
from the load that the new flops put on its clock leaf. Choosing spare flops by their distance to
a leaf of their clock, scan links by the length of the two new links, one polarity of the write
strobe (an AOI21 a bit) and a spare buffer in front of ``held_tag[5]`` gave the figures above.
The remaining slew items are long wires that x1 spares drive across the register block's corner,
where the change's 155 cells fall among groups 30 to 40 um apart; a repair of them by spare
buffers was not written. Both items are open in tb/pending.
