signoff-8: the 1.0625 GHz grade at release 1.2, one clean make signoff
=======================================================================

The 1.0625 GHz grade of release 1.2 keeps release 1.1's settings, but its constraints, settings
file and make files changed around it (the grade is chosen by ``RSB_GRADE``, and the make files
take ``GRADE``). To show that it still builds the released layout and passes, a fresh clone of commit
de843f6 ran ``make gds`` with an empty build folder, was brought to commit c837820 (views and
records only; no input of the layout changed), and ran ``make signoff SIGNOFF_FLAGS=--record``
there, whose layout step found everything up to date.

* The synthesized netlist and the final DEF are byte for byte those of release 1.1 (run
  signoff-6). The GDS differs only in the date that its header carries.
* The whole sign-off of signoff/rsb.toml (27 minutes) gave SIGNOFF PASS with 28 checks, and the
  record it wrote equals runs/signoff.csv's ``rsb`` rows in every figure.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=102.59 period_ns=0.94118 setup_slack_ns=0.031637 hold_slack_ns=0.011612 ...
   SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every sign-off figure of the grade is therefore that of signoff-6 (runs/signoff-6.rst).

The rest of ``make signoff`` passed in the same clone: the hand-off views (29 s), the project's
checks (reset-x on the RTL and the final netlist, scan shift of all 8 chains, layout targets with
289.0 ps of insertion at SS and 4.65% SLVT, power targets with idle at 0.71% and quarter load at
35.60%), and every bad input of check-cases. ``make views-compare`` and ``make views-compare-case``
then passed there on those views: no item over 2 ps, the written constraints equal to the
project's in every port group, four groups without paths (the scan outputs in the functional mode),
and every bad input failing, the signal wire on M9 included.
