release-1.4: ECO 1 signed off in metal alone, and handed off
============================================================

Release 1.4 is commit e9cf0a4, which records run signoff-11 (the 1.0625 GHz grade with spare cells
as ``rsb``, and ECO 1 on its routed database as ``rsb_eco1``) in runs/signoff.csv. signoff-11's
clone was brought to that commit (records and documents only after 0fb184b, the commit that it
built) and the release runs ran on its build, one after the other.

ECO 1. ``signoff run signoff/rsb_eco1.toml --release``:

::

   PASS  frozen       5 of 5 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  rtl          7 of 7 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 1486 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.0625 GHz grade. ``signoff run signoff/rsb.toml --release``:

::

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.15 GHz grade. Nothing that it builds from changed since release 1.3: its RTL, bench,
constraints, flow settings and scripts, sign-off configuration and design description are those of
release 1.3 (the changes of 1.4 are ECO 1's files, the project's checks and reports, and the
equivalence scripts, which the grade's ``make equiv`` still proves in 19 s). Its release
run was made nonetheless, on release 1.3's build of the grade (signoff-9's layout, kept in a build
folder of its own) from a fresh clone at e9cf0a4: ``signoff run signoff/rsb_fast.toml --release``
gave SIGNOFF PASS, 29 passed, record 24 of 24 within 2%.

tb/pending holds project rows only (release 1.1's cell and power targets, release 1.2's and 1.3's
views-compare items, the grade's hold margin); none is a check of rsb, rsb_eco1 or rsb_fast.

CI: ``.ci/run`` with an empty HOME on a fresh clone of 0f65811 (the flow of 0fb184b) passed 8 of 8
steps in 11 min 42 s, beside signoff-11's checks.

README figures against the runs
-------------------------------

Every figure in the README's release 1.4 table was read from signoff-11's reports and the checks
in its clone: the sign-off figures (setup, hold, port skew, clock slew, drop, router markers,
frozen counts and goals) from build/signoff/rsb/report.json and build/signoff/rsb_eco1/report.json
and the timing and drop reports named in runs/signoff-11.rst; insertion, gating and SLVT from
``make layout-targets``; idle and quarter load from ``make power-targets``; spare figures from
``make spares-report``; the equivalence from ``make equiv GRADE=eco1``. The release runs' record
checks found every recorded figure within 2% of the record: 24 of 24 for each of rsb_eco1, rsb
and rsb_fast.
