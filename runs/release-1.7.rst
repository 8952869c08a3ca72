release-1.7: timing models with every arc, and a complete record of each database handed off
=============================================================================================

Release 1.7 is the commit that records run signoff-14 (``rsb_eco1``; its ``--record`` rewrote the
22 rows of runs/signoff.csv with the values that they held). It changes the hand-off views and no
layout: the timing models carry the block's paths through arcs between two outputs of a cell, which
the model writer leaves out (runs/views-8.rst), and every handed-off database has its views
compared with the block.

Layouts rebuilt after the views change
--------------------------------------

Two fresh clones with empty build folders rebuilt every configuration's layout after the views
change had landed: signoff-14's clone (b00c070) the grade and ECO 1, and a clone of c209c31 (the
first commit of the change; the later ones touch views, documents and checks only) the other three
with ``make GRADE=fast gds``, ``make GRADE=compact gds``, ``make GRADE=st256 gds`` and, for the
compact derivatives' frozen check, ``make gds`` again. Each final DEF equals release 1.6's byte for
byte (the builds of 5da1b07 that ran release 1.6's release runs, and signoff-13's for
``rsb_st256``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
   * - ``rsb``
     - 66c7095da1b18ba22d0f7e1bad1b8636d0cd3b1c6f7afaa9add3ffa18d66c8d2
   * - ``rsb_eco1``
     - 4bafe9885193a53b8b5936c442d53fc23b5fd04515a31dbfdcd21c7fecaedbe1
   * - ``rsb_fast``
     - 34e31dc26fc9f9c9cb000220655fc71a38ad95fc55615dbdf2d5777ef154ef3b
   * - ``rsb_compact``
     - d01c58fcd4cb2d5642eede60c293c6b1980767ae329aeeea92345313e843a933
   * - ``rsb_st256``
     - 8cdb2bb1bd2509e6aa451927ca347522bbce1e1296b12773d6768400ca13be85

The views of ``rsb_fast``, ``rsb_compact`` and ``rsb_st256`` were then built and compared in that
clone at b00c070, and ``rsb_eco1``'s in signoff-14 (runs/views-8.rst).

The 1.15 GHz database's missing figures
---------------------------------------

``signoff run signoff/rsb_fast.toml --only clocks --out build/so-fast-clocks`` on the rebuilt
database of release 1.3 (run at c209c31, 1,627 s), 16 of 16 items passed:

::

   PASS port_skew/func/SS/clk_core 0.021516 ns (at most 0.043478), u_header_buffer.hdr_rdata[112]$_DFFE_PP_/CLK
        at 0.2637, mean 0.2422; 0 of 2899 port registers over
   PASS port_skew/func/SS/clk_ring 0.01465 ns (at most 0.5); 0 of 129 port registers over
   PASS slew/func/TT 38.721 ps (at most 60), u_staging.read_data[220]$_DFFE_PP_/CLK; 0 of 20398 pins over

So the port registers lie within 21.5 ps of their mean arrival at SS (the limit at 1.15 GHz is
43.5 ps) and the clock slew at TT is 38.7 ps (limit 60), the figures that the README gave as "no
figure in the record" for signoff-9.

``rsb_eco1``'s full-load standard-cell power at TT is 52.496 mW (``make checks`` in signoff-14,
power targets), beside ``rsb``'s 52.468 mW (signoff-10).

Release 1.3's commit
--------------------

Release 1.3 is 3d150cd, found from the history of runs/signoff.csv: d769176 wrote the rows of
signoff-9 and signoff-10, 3d150cd ("Release 1.3 records") added eco-1's rows, and nothing changed
the file again before release 1.4 (runs/release-1.3.rst says so now).

README figures changed in release 1.7
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.6
     - Release 1.7
     - Run
   * - ``rsb_fast``: port registers; clock slew at TT
     - passed, no figure in the record (signoff-9)
     - 21.5 ps; 38.7 ps
     - ``--only clocks`` above
   * - ``rsb_eco1``: full-load standard-cell power
     - no figure in the record
     - 52.496 mW, missed
     - signoff-14, ``make checks``
   * - ``rsb_eco1``: QUEUE_ENABLE run on the final netlist
     - passes, bad inputs fail (eco-1)
     - passes, bad input fails, in a whole ``make signoff GRADE=eco1``
     - signoff-14
   * - Views against the block, ``rsb_eco1``
     - two items over, -3.05 and -2.23 ps
     - every item; every corrected index within 0.01 ps
     - signoff-14
   * - Views, ``rsb_fast``
     - one item over, -2.65 ps, release 1.2's layout
     - every item, release 1.3's database
     - views-8
   * - Views, ``rsb_compact``
     - every item
     - every item, nothing to correct
     - views-8
   * - Views, ``rsb_st256``
     - three items over, -3.19 to -3.26 ps
     - every item
     - views-8
   * - ``rsb_eco1``'s other rows
     - signoff-11
     - the same figures
     - signoff-14

tb/pending loses release_1.2:views_compare_fast, release_1.3:eco1_views_compare and
release_1.6:rsb_st256_views_compare, whose comparisons pass; doc/integration.rst withdraws the
3.3 ps of margin asked at ``hw_awready``.

Release runs
------------

Each ran at ede315b, one after the other, on a build whose layout inputs did not change from the
commit that built it to ede315b (the commits between change the views scripts, documents, records
and tb/pending; the final DEFs are those above).

``rsb_eco1``: ``signoff run signoff/rsb_eco1.toml --release`` in signoff-14's clone, on its build:

::

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       5 of 5 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  ir           2 of 2 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +34.6 ps, hold +7.1 ps, 1.0595 m of wire and 103.3 mW, signoff-14's (and signoff-11's)
figures.

``rsb``: ``signoff run signoff/rsb.toml --release`` in the same clone, on its build of the grade:

::

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  clocks       16 of 16 items passed, 1428 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +34.6 ps, hold +5.5 ps (the grade's own row in tb/pending), 1.0506 m of wire and 103.28 mW.

``rsb_fast``: ``signoff run signoff/rsb_fast.toml --release`` in the clone that rebuilt the other
three layouts at c209c31 (brought to ede315b), on its build of release 1.3's database:

::

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  clocks       16 of 16 items passed, 1445 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +32.8 ps, hold +10.9 ps, 1.0256 m of wire and 110.93 mW, signoff-9's figures.

``rsb_compact``: ``signoff run signoff/rsb_compact.toml --release`` in the same clone, on its
build, its frozen check against the released grade's DEF rebuilt there:

::

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  frozen       2 of 2 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  clocks       16 of 16 items passed, 1348 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +45.8 ps, hold +8.9 ps, 0.847 m of wire and 99.09 mW, signoff-12's figures.

``rsb_st256``: ``signoff run signoff/rsb_st256.toml --release`` in the same clone, on its build:

::

   PASS  slack        42 of 42 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       2 of 2 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  rtl          7 of 7 items passed, 920 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 1274 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_st256: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +32.4 ps, hold +10.6 ps, 0.806 m of wire and 97.59 mW, signoff-13's figures.

Every configuration passes ``--release`` at ede315b, each record check comparing all 24 recorded
figures, so no sign-off figure changed.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of ede315b passed 10 of 10 steps in 912 s (15 min
12 s), beside ``rsb_eco1``'s release run, and on one of 00b00f9 (the release runs' records), alone,
in 645 s (10 min 45 s). The correction's bad inputs need a routed database, and
CI stops at placement, so CI does not run them.
