views-5: written constraints for each corner, compared port group by port group
===============================================================================

The hand-off views were built again from the layout of release 1.1, the final database of sign-off
run signoff-6 (commit e73e814), with the view scripts of commit 42cecda on the base grade:

.. code-block:: text

   make views VIEWS_DB=build/s6layout/6_final.odb THREADS=4
   make views-compare VIEWS_DB=build/s6layout/6_final.odb THREADS=4
   make views-compare-case VIEWS_DB=build/s6layout/6_final.odb THREADS=4

No layout stage ran. The comparison took about 40 s and the bad inputs 25 s, every session in the
place-and-route tool on 4 threads. The abstract, the netlists and the parasitics came out as in
release 1.1 (the SS SPEF is byte for byte the same), and so did both timing models.

Written constraints
-------------------

views-4 found the written constraints 4.5 ps optimistic at the ring inputs at SS. Both files count
the port budgets from a reference register (``-reference_pin``), and ``flow/views_sdc.tcl`` wrote
each mode's file in a session with both corners loaded, so it picked the register nearest the mean
at both corners. We now write one file for each mode and corner (``rsb_func_SS.sdc``,
``rsb_func_FF.sdc``, ``rsb_shift_SS.sdc``, ``rsb_shift_FF.sdc`` and a ``_model`` file beside each),
each in a session with that corner's libraries and parasitics alone. The timing models and
``make views-compare`` read the file of their own corner. The sessions picked these registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Written with both corners (release 1.1)
     - SS file
     - FF file
   * - ``clk_core``
     - ``u_core_regs.access_rdata[6]``
     - ``u_staging.u_st4.rdata[118]``
     - ``u_dma_writer.previous_beat[502]``
   * - ``clk_ring``
     - ``u_ring_node.ring_out_data[17]``
     - ``u_ring_node.access_addr[4]``
     - ``u_ring_node.ring_out_data[17]``

The SS ring register is the one that the project's ``constraints/rsb.sdc`` takes when it is read
alone at SS, as the probe in views-4 showed.

The comparison used to look only at the worst slack of the whole block under each file. It now
also takes the worst setup and hold slack of the inputs and of the outputs of each port group
(``rx_``, ``desc_``, ``hw_``, ``db_``, ``hdr_``, ``cr_``, ``cpl_``, ``ring_``, ``scan_``) and of
the register-to-register paths, by the clock and check at the endpoint, and holds each against the
2 ps tolerance in both modes at SS and FF. The new files agree with the project's constraints
exactly (+0.00 ps) in every group, mode and corner, 182 figures in all. To see what the old
comparison had missed, we read release 1.1's written files (``build/views-s6``) with the same
check. They fail it in 64 group figures and in the block's worst setup of the shift mode at SS.
The table gives the functional mode, in ps. Slack is that of the new files and of the project's
constraints, and the two "written minus project" columns are for release 1.1's files and for the
new ones.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - SS slack
     - SS, release 1.1
     - SS, new
     - FF slack
     - FF, release 1.1
     - FF, new
   * - ``rx_*`` inputs
     - setup / hold
     - 53.12 / 39.87
     - +1.10 / +1.35
     - 0 / 0
     - 270.74 / 18.05
     - -0.22 / -0.11
     - 0 / 0
   * - ``rx_*`` outputs
     - setup / hold
     - 232.04 / 169.76
     - +5.23 / +4.98
     - 0 / 0
     - 384.50 / 81.51
     - +2.37 / +2.25
     - 0 / 0
   * - ``desc_*`` inputs
     - setup / hold
     - 73.11 / 40.27
     - +1.11 / +1.36
     - 0 / 0
     - 252.01 / 18.18
     - -0.23 / -0.10
     - 0 / 0
   * - ``desc_*`` outputs
     - setup / hold
     - 117.15 / 123.66
     - +12.14 / +11.88
     - 0 / 0
     - 301.86 / 58.07
     - +6.95 / +6.83
     - 0 / 0
   * - ``hw_*`` inputs
     - setup / hold
     - 79.64 / 49.18
     - +1.11 / +1.36
     - 0 / 0
     - 232.89 / 19.17
     - -0.23 / -0.10
     - 0 / 0
   * - ``hw_*`` outputs
     - setup / hold
     - 89.76 / 67.26
     - +1.36 / +1.11
     - 0 / 0
     - 244.30 / 32.96
     - +6.95 / -8.24
     - 0 / 0
   * - ``db_*`` inputs
     - setup / hold
     - 81.68 / 40.26
     - +1.10 / +1.35
     - 0 / 0
     - 221.35 / 22.18
     - -0.22 / -0.11
     - 0 / 0
   * - ``db_*`` outputs
     - setup / hold
     - 116.55 / 103.03
     - +5.24 / +4.97
     - 0 / 0
     - 258.10 / 48.07
     - +2.37 / +2.26
     - 0 / 0
   * - ``hdr_*`` inputs
     - setup / hold
     - 61.18 / 61.62
     - +1.10 / +1.36
     - 0 / 0
     - 201.63 / 20.23
     - -0.22 / -0.10
     - 0 / 0
   * - ``hdr_*`` outputs
     - setup / hold
     - 85.12 / 74.01
     - +5.23 / +4.98
     - 0 / 0
     - 254.40 / 31.35
     - +2.37 / +2.26
     - 0 / 0
   * - ``cr_*`` inputs
     - setup / hold
     - 63.65 / 67.85
     - +1.10 / +1.35
     - 0 / 0
     - 203.20 / 22.11
     - -0.22 / -0.11
     - 0 / 0
   * - ``cr_*`` outputs
     - setup / hold
     - 183.23 / 119.88
     - +5.23 / +4.98
     - 0 / 0
     - 292.50 / 58.97
     - +2.37 / +2.26
     - 0 / 0
   * - ``cpl_*`` inputs
     - setup / hold
     - 50.09 / 53.17
     - +1.10 / +1.36
     - 0 / 0
     - 212.58 / 22.25
     - -0.22 / -0.11
     - 0 / 0
   * - ``cpl_*`` outputs
     - setup / hold
     - 104.18 / 86.27
     - -2.20 / -2.46
     - 0 / 0
     - 241.25 / 33.12
     - +6.95 / -0.23
     - 0 / 0
   * - ``ring_*`` inputs
     - setup / hold
     - 3,392.08 / 61.84
     - +4.53 / -3.71
     - 0 / 0
     - 4,177.09 / 20.60
     - 0 / 0
     - 0 / 0
   * - ``ring_*`` outputs
     - setup / hold
     - 4,444.88 / 95.72
     - +0.57 / +13.28
     - 0 / 0
     - 4,711.93 / 49.31
     - 0 / 0
     - 0 / 0
   * - ``scan_*`` inputs, ``clk_core``
     - setup / hold
     - 105.46 / 51.84
     - +1.10 / +1.35
     - 0 / 0
     - 265.67 / 14.44
     - -0.22 / -0.11
     - 0 / 0
   * - ``scan_*`` inputs, ``clk_ring``
     - setup / hold
     - 4,501.14 / 305.88
     - +4.53 / -3.71
     - 0 / 0
     - 4,722.84 / 165.66
     - 0 / 0
     - 0 / 0
   * - Registers, ``clk_core``
     - setup / hold
     - 22.25 / 34.74
     - 0 / 0
     - 0 / 0
     - 341.93 / 12.05
     - 0 / 0
     - 0 / 0
   * - Registers, ``clk_ring``
     - setup / hold
     - 8,301.04 / 56.73
     - 0 / 0
     - 0 / 0
     - 9,126.62 / 17.18
     - 0 / 0
     - 0 / 0
   * - Registers, crossings into ``clk_core``
     - ``set_max_delay``
     - 186.23
     - 0
     - 0
     - 556.51
     - 0
     - 0
   * - Registers, crossings into ``clk_ring``
     - ``set_max_delay``
     - 672.76
     - 0
     - 0
     - 802.48
     - 0
     - 0

The ``scan_*`` outputs have no timed path in the functional mode under either file, since
``scan_en`` is held at 0 there, and the comparison lists them as such (NONE). In the shift mode
they are timed and agree too. There the ``clk_core`` groups have the 10 ns period, and the
release 1.1 files missed the same groups, the largest again the ``ring_*`` output hold (+13.28
ps) and the ``desc_*`` outputs (+12.13 ps setup) at SS. The shift mode's worst setup at SS, the one
item of views-4, is 3,392.08 ps under both files now.

The old files were far more off at the outputs than at the inputs, and by amounts that change from
group to group (-2.46 to +12.14 ps on the ``clk_core`` outputs at SS), although all of these
counted from the same register. An output's required time follows the reference register's clock path, and the
reconvergence credit comes from the tree that this path shares with the launching register. A
probe at SS on ``desc_ready``, the worst ``desc_*`` output, gave a credit of 19.99 ps with the old
register and 9.21 ps with the SS file's, which is 10.78 ps of the 12.14 ps. Several of the old
differences were optimistic for the top (``ring_*`` output hold +13.28 ps, ``desc_*`` outputs
+12.1 ps at SS), which the block's worst slack had not shown.

Parasitics
----------

views-4 found setup about 9 ps worse on the views' parasitics than at sign-off (22.25 against
31.6 ps, func at SS). We timed the block in one session a file, in the place-and-route tool with
the SS libraries and the project's constraints, on the views' SPEF and on sign-off's
(``build/signoff/rsb/parasitics/SS.spef``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Nets
     - Total C (pF)
     - Grounded C (pF)
     - Coupling C, both ends (pF)
     - Total R (kohm)
   * - Views (our extraction)
     - 22.25
     - 34.74
     - 80,700
     - 194.12
     - 125.55
     - 68.57
     - 36,774
   * - Sign-off
     - 30.79
     - 33.75
     - 80,646
     - 179.18
     - 79.46
     - 99.72
     - 37,364

The worst path is the same under both (``u_dma_writer.u_reader.current_addr[0]`` to
``free_count[2]``), and its data takes 9.86 ps longer on the views' SPEF. The cell arcs take 10.58
ps more under their larger loads, and the wires 0.68 ps less. Sign-off's own figure of 31.64 ps
comes from OpenROAD's timer, 0.85 ps above the place-and-route tool's 30.79 ps on the same file.

The 8.5 ps come from the extraction engine and not from our script. OpenROAD's extraction, run on
the same layout (from its DEF) with exactly the settings of ``scripts/extract_parasitics.tcl``,
wrote a SPEF equal to sign-off's in every line but the date. The two extractions read the same rules
and give the cuts the same resistance (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3).
The place-and-route tool's engine gives 8.3% more capacitance in all and 1.6% less resistance. The
excess grows with wire length, about 0.46 fF for each kilohm of wire resistance, and is largest in
proportion on short nets (+20% below 1 fF, +5.4% above 30 fF). No option of the tool's extraction
closes the gap. Each of these gave 22.25 ps again: ``-for_timing`` (as ``flow/eco.tcl`` uses it),
``define_process_corner -ext_model_index 0`` (as sign-off sets it), exact extraction of every net,
``-coupling_threshold 0.1``, ``-cc_model 10``, ``-context_depth 5`` and ``-max_res 50``. Three older
versions of the tool's engine gave 21.27 ps and a fourth 22.25 ps. There is no RC scaling by corner
on either side. Both write one file that serves SS, TT and FF, and the three files are identical in
each set. Coupling is not the cause either, because both timers count a coupling capacitance as
grounded at each end. The tool's engine only keeps less of it as coupling.

We changed nothing here. The fix would be a different extractor for the views, and our
parasitics err on the pessimistic side by about 8% in capacitance.

Timing models and abstract
--------------------------

The model comparison is unchanged and passes. Every figure agrees within 1.15 ps, again at
``ring_out_data[4]`` (clock to output, late, SS, constraints' edges), and ``summary.tsv`` is equal
line for line to that of release 1.1's views (``build/views-s6/compare``). The pin check passed with
the counts of views-4 (2,046 signal pins, 30 M9 straps each for VDD and VSS, M1 to M8 blocked).

Verdict
-------

``make views-compare`` ended in ``PASS views_compare: 0 failures, tolerance 2.0 ps, 4 constraint
groups without paths (NONE)``. The four are the ``scan_*`` outputs' setup and hold in the
functional mode at SS and FF. The listed miss of views-4 is gone.

Bad inputs
----------

``make views-compare-case`` ended in ``PASS views_compare fails all three bad inputs``. The
ideal-clock model and the abstract with ``rx_tlast`` on the east edge failed as in views-4. The
new case, ``tests/cases/views_ring_input_early.tcl``, moves all 130 ring input delays of
``rsb_func_SS.sdc`` 5 ps earlier. It failed exactly the ring inputs, and the target checks that no
other group failed:

.. code-block:: text

   FAIL sdc func SS ring_* inputs setup clk_ring setup: worst slack 3397.08 ps written, 3392.08 ps project, +5.00 ps
   FAIL sdc func SS ring_* inputs hold clk_ring hold: worst slack 56.84 ps written, 61.84 ps project, -5.00 ps

The block's worst setup and hold under that file (22.25 and 34.74 ps) still passed, so the
comparison of views-4 would not have seen it.

Not checked
-----------

* Only the base grade was run. The fast grade's targets were expanded with ``make -n`` alone,
  since no layout of that grade was at hand.
* The group check compares the worst path of each group, clock and check. Two files that move
  paths inside a group without moving its worst one would still pass.
* The views' parasitics remain about 8% above sign-off's in capacitance (setup 8.5 ps worse at SS).
* The written files' figures were compared with the project's constraints on the views' own
  parasitics, not on sign-off's.
* As in views-4: no TT model or TT constraints, no reset bounds in the shift mode, no top-level
  design that reads the views, and no simulation or proof of the netlists here.
