release-1.8: host write data that may lead its address, outputs that fall with a reset
======================================================================================

Release 1.8 mends two functional faults in the RTL that every configuration carried, and lays out
every configuration anew.

* The window sequencer of the DMA writer started a segment's first data window only after that
  segment's write address had been accepted, so a host slave that waits for ``hw_wvalid`` before
  it raises ``hw_awready``, which AXI4 allows (A3.3.1), deadlocked the block. The cutter pushes a
  segment's record in the same cycle as its address, so the sequencer's count of accepted addresses
  is gone, and the data of a burst may now lead its address (doc/interface.rst, Host writes).
* A reset took effect one to two edges after its port fell, and a transfer presented as the port
  fell was taken and lost in the reset. Every ready and valid output now passes an AND gate with
  its domain's reset port and falls with it, in functional and test mode; the units are still
  reset synchronously, by the third edge (doc/interface.rst, Clocks and resets; doc/integration.rst,
  Resets).

Tests
-----

The bench has three new checks, each seen to fail on the RTL of release 1.7 and to pass on the
mended RTL (``signoff run ... --only lock,design,bench`` in scratch copies with rtl/ of a9e67a9):

.. list-table::
   :header-rows: 1

   * - Test
     - On release 1.7's RTL
   * - ``write_data_first`` (first in both order runs; ``+test=write_data_first`` runs it alone): one 1,000-byte packet to a
       host slave that holds ``hw_wready`` and raises ``hw_awready`` only beside ``hw_wvalid``
     - "write data first: no completion 5000 cycles after packet 0 ... with 0 addresses and 0
       bursts taken, hw_awvalid 1, hw_wvalid 0"
   * - host mode ``+aw_ready_with_w`` on the second order run: ``hw_awready`` random and only
       beside ``hw_wvalid``
     - the stress run in that mode: "no traffic moved for 20001 cycles with 12 packets in flight"
   * - every run: each ready and valid output low while its reset port is low (10 ps after the
       fall, every 50 ps and at every edge); the resets run presents a beat, a descriptor push, a
       header read, a slot credit, a write response and a ring frame in every ring cycle as each
       reset port falls, at several phases of the cycle, and checks that the held header read is
       answered after the release
     - "transfer on rx hw_w at 4713.407 ns, rst_core_n low since 4713.397 ns" (resets), and in
       the ring, drain and bist runs ``hw_bready``, ``hdr_arready``, ``cr_ready`` high after the
       fall

With these, the bench passes all 16 items on every configuration (``--only lock,design,bench``).
In the sign-off runs below coverage passes and the mutants are 30 of 30 caught over all modules
and 19 of 20 in control logic (mutant 93 survives, as before).

Layouts
-------

runs/layout-1.8.rst records the layouts: the reset ports' bounds that synthesis cannot read, the
synchronizer's third register kept plain after review, ECO 1 laid out anew, and the test trees
repaired on the final wires.

Sign-off
--------

Sign-off runs need about 20 GB each, and two at once ran the machine out of memory (a routing
check's tile was killed), so they ran one at a time, which left time for two configurations in
this release. Each configuration's record run renews its rows of runs/signoff.csv with
``--only bench,size,placement,slack,exceptions,constrained,power,routing,sdc --record``, and a
release run (``--release``) or a whole run with ``--record`` follows on the same build.

``rsb_eco1``: the record run (08:21 to 08:43) passed its 9 checks (setup +39.2 ps, hold +11.6 ps)
and wrote its 22 rows; ``signoff run signoff/rsb_eco1.toml --release`` on the same build (08:43 to
09:12) gave SIGNOFF PASS, 30 checks, the record 24 of 24:

::

   PASS  frozen       4 of 4 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 662 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  routing      6 of 6 items passed, 1536 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  clocks       16 of 16 items passed, 1676 s
   PASS  sdc          21 of 21 items passed, 1678 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +39.2 ps at SS (``u_dma_writer.u_cutter.position[0]`` to ``position[13]``); hold
+11.6 ps at FF; the worst output +106.3 ps (``hdr_rvalid``); the reset ports' recovery +780.3 ps;
port registers within 23.6 ps of their mean arrival at SS (limit 47.1); clock slew at TT 32.9 ps;
0 pins over the slew and load limits, worst slew 0.300 ns; drop 2.07% on VSS (14.5 mV at
``clkbuf_2_2__f__022513_``) and 1.49% on VDD; 0 router violations and opens; 96.4 mW at TT on the
full-load run; the frozen table's ports, pins, pin order and outline all equal to the grade's
(``rsb``'s release 1.8 layout, which has release 1.7's pins).

``rsb_compact``: its record run on the layout with the released pins was replaced by a whole run
with ``--record`` (09:12 to 09:40), which gave SIGNOFF PASS, 29 checks, and rewrote its 22 rows;
no release run followed in this session. An earlier release run, on the layout made before the
released pins, had passed (SIGNOFF PASS, 30, record 24 of 24) and is superseded. Its figures: setup
+31.9 ps at SS; hold +10.6 ps at FF; port registers within 18.9 ps of their mean arrival (limit
47.1); clock slew at TT 41.2 ps; 0 pins over the slew and load limits, worst slew 0.247 ns; drop
1.18% on VSS (8.23 mV) and 0.88% on VDD; 0 router violations and opens; 93.7 mW at TT on the
full-load run; frozen ports and pin order equal to the released grade's.

``rsb_fast`` and ``rsb_st256`` were laid out anew with the released pins and pass the project's
checks, the equivalence proof (``rsb_st256``), the queue_enable run on the final netlist and its bad
inputs (``rsb_st256``), and ``make views-compare``, but no sign-off run was made on their release
1.8 layouts: the databases signed off for them are still release 1.3's and release 1.6's, which
carry both faults, and their rows of runs/signoff.csv are release 1.7's. ``rsb`` was laid out anew
as the reference of the others' frozen checks and not signed off.

Checks, views and equivalence
-----------------------------

The project's steps of ``make signoff``, run one by one on each final layout with ``THREADS=4``
(``GRADE=... scripts/run_steps.sh``):

.. list-table::
   :header-rows: 1

   * - Step
     - ``rsb_eco1``
     - ``rsb_fast``
     - ``rsb_compact``
     - ``rsb_st256``
   * - views, views-compare
     - pass, 0 failures
     - pass, 0 failures
     - pass, 0 failures
     - pass, 0 failures
   * - checks (reset-x on RTL and netlist, scan shift of 8 chains, layout and power targets, spares)
     - pass
     - pass
     - pass
     - pass
   * - check-cases (their bad inputs)
     - pass
     - pass
     - pass
     - pass
   * - equiv, equiv-case
     - proved in 33 s; the bad inputs fail
     - -
     - proved in 58 s; the bad inputs fail
     - proved in 51 s; the bad inputs fail
   * - gate-queue-enable, gate-queue-enable-case
     - pass; the bad input fails
     - -
     - pass; the bad input fails
     - pass; the bad input fails
   * - bist-map-case
     - -
     - -
     - -
     - the bad input fails

Their figures, with cells from ``make cells``: insertion at SS 284.2, 302.2, 302.1 and 299.5 ps;
SLVT share 6.80%, 7.51%, 6.96% and 7.04%; full-load standard-cell power 45.730, 50.646, 43.830 and
42.234 mW; placed cells without spares 68,537, 68,938, 67,630 and 67,469; hold buffers at flop
data and scan inputs 183, 265, 709 and 570; setup repair cells 2,411, 2,550, 1,909 and 1,863 (in
the order ``rsb_eco1``, ``rsb_fast``, ``rsb_compact``, ``rsb_st256``). The README's targets table
gives the rest.

On every layout flow/views_arcs.tcl moved no figure of the timing models, so the writer's models
are the models, and the correction's bad-input case (``make views-compare-arcs-case``), which
needs a moved figure, stopped with "moved no figure here" and is no longer a sign-off step.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 37d9d50 passed 10 of 10 steps in 13 min 21 s,
beside a sign-off run (and on 3c95e22, before the released pins, 10 of 10 in 14 min 17 s).
