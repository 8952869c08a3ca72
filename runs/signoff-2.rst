signoff-2: sign-off after the RTL fixes
=======================================

The second whole run read the layout rebuilt from commit 7512c38, which holds the two RTL fixes of
signoff-1. Gate-level simulation now passed on both netlists from every start, and the mutant, RTL,
power, LVS and slack checks passed again. The run was stopped by the machine's memory limit after
20 minutes, while the exception audit was still going, because a partial sign-off of a trial layout
ran beside it. Its record was therefore not written, and the next run was started alone.

::

   PASS  gatesim      22 of 22 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 830 s
   FAIL  electrical   11 of 13 items passed, 351 s
     fail slew/func/SS: 44 pins over; worst rebuffer2242/A 0.4342 ns (at most 0.32)

The electrical failure came back in a new form. The rebuilt layout placed the scan enable tree
differently, and the ECO rule of signoff-1, which sized up weak drivers with more than six loads,
missed long wires with few loads. The cause is the same: case analysis holds ``scan_en`` and
``test_mode`` in both modes, so repair sees their trees as constants. The ECO now lifts the case
analysis, counts the slew and load misses of both trees (149 pin checks over the four scenes here),
repairs them with a 15% margin inside an incremental route (26 cells resized, 17 buffers added), and
puts the case analysis back. A partial sign-off of that layout passed electrical (13 of 13) and
routing (6 of 6, no router marker).
