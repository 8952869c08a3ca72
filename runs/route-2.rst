route-2: routed block and GDS
=============================

The whole flow from the floorplan to the GDS on commit 80860e9, with the pins off the macro rows, the
north macros on M4 tracks, chain 7 timed on ``clk_ring``, the scan enable tree buffered at global route
and the clock trunk at double spacing. Every stage ran in one make call (``make eco gds``), in under
three minutes of layout time after synthesis.

Global route stopped on no edge short of tracks. 1,525 gcell edges were above the capacity that is
left after the 25% derating, most of them in the channels between the staging macros, within 40 um of
the south edge, and in the channels between the header macros; 139 lay in the margin below the
staging row. Repair at global route left one endpoint at -20.7 ps at SS. Detailed routing ended
with no router violation, the antenna check (the kit has no antenna rules) found nothing, and the
wiring check found no fault. The ECO stage found nothing left to repair on its own extraction, so the
routed database is the final one.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +34.2
     - 0
     - +28.9
   * - func, FF
     - +197.7
     - 0
     - +2.6
   * - shift, SS
     - +3,575.6
     - 0
     - +28.9
   * - shift, FF
     - +4,279.0
     - 0
     - +2.6

These are the flow's own extraction (``build/flow/eco_before_slack.rpt``). The insertion delay of
``clk_core`` at SS on the same wires runs from 241.0 to 332.6 ps, the memories included, against the
limit of 350 ps; the latest sink is ``u_staging.u_st5.u_macro/clk``. The tree has 3,085 cells, all
SLVT, and the SLVT share of all 84,205 cells is 5.4%. The design area is 33,382 um2 (58% of the core).

The chain order is in ``build/flow/scan_chains.txt``: seven chains of 2,936 ``clk_core`` flops and one
of 193 ``clk_ring`` flops, with the ten synchronizer flops outside every chain. A probe on the final
DEF found each link of the file joined through buffers and an even number of inverters.

Sign-off (``--only slack,electrical,clocks``) on this layout passed slack and failed electrical. The
run on the layout before it (commit 50dd753, without the scan enable repair at global route) had 44
pins over. The clocks check had not reported when these lines were written::

   FAIL  electrical   11 of 13 items passed, 255 s
         fail slew/func/SS: 13 pins over; worst u_header_gate.u_cell/SE 0.4787 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 256 s

The 13 pins hang on one net of the scan enable tree, ``net2527``, driven by an INVx1 that repair at
global route did not resize, since the router's own estimate of that slew stays under the limit.
