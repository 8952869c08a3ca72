signoff-1: first whole sign-off
===============================

The first whole run of the sign-off command, on the layout of commit 428d0d2 with the bench of
commit bc194d1 and later (the work tree of that time), took 38 minutes. Every check passed or had
nothing to judge but two.

::

   FAIL  gatesim      18 of 22 items passed, 1207 s
     fail synth/test=bist: fails from seed1, seed2, seed3, ones: STATUS 00000015 after the BIST,
          expected a pass
     fail synth/test=order: fails from seed1, seed2, seed3, ones: rx_tready low for beat 2 of
          packet 1352 (queue 3, sequence 1352, TUSER length 173, 3 beats) on edge 42228
     fail final/test=bist and final/test=order: the same
   ERROR record       runs/signoff.csv has no row for rsb
   SIGNOFF FAIL rsb (not signed off): 27 passed; failed: gatesim, record

Two faults of the RTL caused the gate-level failures, and both had been found by new bench cases
in the same hour.

* The splitter held the second beat of a packet only while its staging room was in doubt. When the
  packet ahead took the last free tag in the cycle that the next first beat arrived, the second beat
  was taken while the first still waited, against the specification (doc/interface.rst, "Packets
  and admission"). The second beat is now held whenever another packet is admitted in that cycle.
* The BIST's registered compare loaded only while a test ran, so it held its power-up value into the
  first cycle of the first test. From an all-ones start the first BIST failed. The register is now
  cleared outside a run.

Both fixes are in commit 7512c38, with the whole bench passing on the RTL afterwards (order run
included, rx_beats_per_kcycle 1000, doorbells_per_kcycle 501.9).

Before this run, the electrical check had failed on the scan enable tree (14 pins at up to 0.479 ns
against 0.32 ns in the sign-off runs of route-3). Case analysis holds ``scan_en`` in both modes, so
repair never saw the slew of its tree. The ECO stage now sizes up every buffer or inverter of drive 3
or less in that tree with more than six loads (488 cells in this layout), and the electrical check
passed. The run's other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +49.1 ps
   * - Hold slack, worst
     - +3.6 ps
   * - Power on the workload, typical corner
     - 103.1 mW (an estimate: the memory views are typical only)
   * - Die, core and cell area
     - 59,399, 57,256 and 13,958 um2
   * - Synthesized cells
     - 68,726

Not judged here: nothing in the antenna check (the kit has no antenna rules), the fault check (no
project fault is listed) and the levels check (a flat block).
