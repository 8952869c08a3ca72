signoff-3: whole sign-off of the frozen RTL
===========================================

The third whole run read the layout of the frozen RTL (commit 7512c38) with the ECO of commit
bf96e0c, which repairs the scan enable and test mode trees with their case analysis lifted. It ran
alone and took 26 minutes, and every check passed or had nothing to judge.

::

   PASS  gatesim      22 of 22 items passed, 709 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        42 of 42 items passed, 257 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 972 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 863 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over both modes and corners
     - +19.5 ps
   * - Hold slack, worst
     - +3.9 ps
   * - Clock latency and skew at the registers (sign-off)
     - 245.9 ps, 37.9 ps
   * - Clock pin slew at the typical corner
     - 40.8 ps (limit 60)
   * - Static IR drop at the workload's power
     - 2.036% (14.3 mV), limit 2.4%
   * - Power on the workload, typical corner
     - 102.7 mW, of which 53.4 mW in the memories and 12.5 mW in the clock
   * - Placed cells, utilization
     - 84,295, 58.3%
   * - Die, core and cell area
     - 59,409, 57,266 and 13,933 um2
   * - Router markers
     - 0

The memory views exist at the typical corner only, so every timing path through a memory carries a
10% derate, and the power and drop figures are estimates. The drop was judged with the bumps as the
only feed points (216 VDD and 162 VSS points). The DRC deck ran on 124 of the die's 620 windows, as
the command does at this size. The mutant check left one survivor in control logic (the read
register of ``u_st7`` loaded on an idle enable, which no port shows).

The project's own checks are not part of this verdict. The four-state reset check fails on this
RTL (signoff/pending).
