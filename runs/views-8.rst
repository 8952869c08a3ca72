views-8: timing models with every arc
=====================================

Up to release 1.6 three of the four handed-off model sets were optimistic at one input,
``hw_awready``'s setup, because the timing-model writer leaves out the block's paths through the CON
to SN arc of FAx1, an arc from one output of the cell to the other (runs/views-6.rst,
runs/views-7.rst, runs/signoff-13.rst). Release 1.7 adds a stage to ``make views`` that corrects the
written models from the block's own timing, and checks the result at every index of the corrected
tables. This record gives the writer's reading, the method, the figures of each handed-off
database, the comparisons before and after, and the bad inputs.

The writer
----------

The writer's options and messages are in tools/README.rst (The timing-model writer): no option
chooses the arcs that it follows. runs/views-7.rst showed on ECO 1's layout that the model written
with CON to SN disabled in every FAx1 equals the plain one. The new stage finds more: the writer
leaves these paths out of the setup tables, but on the 1.15 GHz grade (both hold tables of
``hw_awready``) and on ``rsb_st256`` (its rising hold table) the written hold figures are the
block's with the arcs. The writer therefore cannot be taken to drop the arcs everywhere, and the
stage decides table index by table index which of the two the written figure is.

Method
------

flow/views_arcs.tcl runs in ``make views`` after flow/views_model.tcl, which writes the writer's
model with the port wires' delay into build/.../views/written/. For each corner (SS and FF, the
functional mode, the only one with models), in a session with that corner alone:

1. The arcs between two outputs are found in the Liberty of the cells that the block uses (a timing
   arc whose from and to pins are both outputs). On every layout below they are FAx1's CON to SN in
   each threshold flavour used, 143 to 148 instances. No cell or pin is named in the script.
2. The inputs in the fan-in of those arcs' output pins, and the outputs in their fan-out, are the
   ports whose figures can change. A clock port among them, or any output, stops the stage: output
   tables are read by the timer with the constraints' derates and the pin's own capacitance on the
   load axis, so they are not corrected here (doc/design_review.rst, Timing models' arcs between two
   outputs). No layout has such an output.
3. The block is timed at every index of the model's own tables: 8 clock edges by 8 input edges, 64
   rounds, each clock port at one edge of its tables' clock axis and every data port at one value
   of its own tables' other axis (input edge or output load). In each round every one of the 2,044
   data ports is timed with every arc and with the arcs disabled (its worst slack by edge and
   side), and the inputs of step 2 get their exact figure for each edge, check and clock, as the
   comparison takes it. A port whose slack moves without the arcs but that step 2 did not name
   stops the stage; none did.
4. At each index of each table of those inputs: where the two timings differ and the written figure
   is the block's without the arcs (within 0.05 ps), the difference is added to it, on the side
   that needs more (setup and hold grow); where the written figure is the block's with the arcs, it
   stands; a written figure that is neither stops the stage. A check of the block without a table,
   a table that no check reaches (allowed only for an input's ``set_max_delay`` paths, which must
   not move without the arcs), and a timing type that the stage does not time stop it too.
5. The corrected model carries a note that it is generated, by which script and what moved; the
   report (written/arcs_SS.tsv, arcs_FF.tsv) lists each timed table, and the detail
   (written/arcs_SS_detail.tsv) every index with the written figure, the block's with and without
   the arcs, and the model's.

``make views-compare`` then also times block and model, the model read back from the written
Liberty, at every index of the detail, and fails a model figure more than 0.05 ps under the
block's or 2 ps off either way. Its three conditions and their 2 ps tolerance, both signs, are
unchanged.

Runs
----

* ``rsb_fast``, ``rsb_compact``, ``rsb_st256``: a fresh clone of c209c31 with an empty build folder
  rebuilt their layouts (``make GRADE=... gds``, final DEFs byte for byte those of release 1.6, see
  runs/release-1.7.rst), then, at b00c070, ``make GRADE=... views views-compare
  views-compare-arcs-case`` on them.
* ``rsb_eco1``: run signoff-14 (runs/signoff-14.rst), ``make signoff GRADE=eco1`` in a fresh clone,
  whose steps include views, views-compare and views-compare-arcs-case.

What the correction moved
-------------------------

.. list-table:: Figures moved by flow/views_arcs.tcl, from written/arcs_*.tsv and the detail
   :header-rows: 1

   * - Database
     - Corner
     - Arcs (instances)
     - Inputs reaching them
     - Moved
     - By
     - Left as written (timed both ways here / ``set_max_delay`` / at other ports)
   * - ``rsb_eco1``
     - SS
     - 147
     - ``hw_awready``
     - 64, ``hw_awready`` setup, falling input
     - +8.66 ps
     - 325,456 (192 / 0 / 325,264)
   * - ``rsb_eco1``
     - FF
     - 147
     - ``hw_awready``
     - 64, the same table
     - +4.92 ps
     - 322,225 (192 / 0 / 322,033)
   * - ``rsb_fast``
     - SS
     - 143
     - ``hw_awready``
     - 64, the same table
     - +2.69 ps
     - 324,734 (192 / 0 / 324,542)
   * - ``rsb_fast``
     - FF
     - 143
     - ``hw_awready``
     - 64, the same table
     - +2.41 ps
     - 321,571 (192 / 0 / 321,379)
   * - ``rsb_compact``
     - SS
     - 147
     - ``hw_awready``
     - none
     - -
     - 323,846 (256 / 0 / 323,590)
   * - ``rsb_compact``
     - FF
     - 147
     - ``hw_awready``
     - none
     - -
     - 326,846 (256 / 0 / 326,590)
   * - ``rsb_st256``
     - SS
     - 148
     - ``desc_valid``, ``hw_awready``, ``rst_core_n``, ``test_mode``
     - 64, ``hw_awready`` setup, falling input
     - +3.19 ps
     - 323,044 (448 / 64 / 322,532)
   * - ``rsb_st256``
     - FF
     - 148
     - the same four
     - none
     - -
     - 322,759 (512 / 64 / 322,183)

Each moved table moved at all 64 indices by the same amount to 0.01 ps. On ``rsb_fast`` 128 hold
figures and on ``rsb_st256`` at SS 64 differ with and without the arcs but were written with them,
and stand. ``rst_core_n``'s one table on ``rsb_st256`` comes from its ``set_max_delay`` paths,
which do not move without the arcs; ``test_mode`` has no table (case analysis). On ``rsb_compact``
``hw_awready`` reaches the adders, but its worst paths do not take the arc at any index. At SS on
``rsb_eco1`` the written falling table was 8.66 ps optimistic at every index; the comparison's three
conditions, which take the worse of the two edges, had shown at most 3.05 ps of it.

Comparisons before and after
----------------------------

Before: the writer's models (the bad input of ``make views-compare-arcs-case``). After: the
corrected models (``make views-compare``). The figure is the ``hw_*`` input setup group's largest
difference, model less block, at ``hw_awready``; every other item is unchanged by the correction.

.. list-table:: hw_* input setup, model less block (ps), before / after
   :header-rows: 1

   * - Database
     - SS constraints
     - SS 40 ps edges
     - SS port drivers
     - FF constraints
     - FF 40 ps edges
     - FF port drivers
   * - ``rsb_eco1``
     - -1.67 / -0.01
     - -3.05 (FAIL) / -0.01
     - -2.23 (FAIL) / -0.09 at hw_bid[4]
     - +0.00 / +0.00
     - -0.76 / +0.01 at hw_bid[2]
     - -0.04 / -0.04 at hw_bresp[1]
   * - ``rsb_fast``
     - +0.00 / +0.00
     - -0.01 / -0.01 at hw_bid[5]
     - +0.14 / +0.14 at hw_bvalid
     - -0.17 / +0.00
     - -2.42 (FAIL) / -0.01
     - -0.43 / +0.11 at hw_bvalid
   * - ``rsb_compact``
     - unchanged, +0.00
     - unchanged, +0.01 at hw_bid[3]
     - unchanged, -0.10 at hw_bid[0]
     - unchanged, +0.00
     - unchanged, -0.01
     - unchanged, -0.04
   * - ``rsb_st256``
     - -3.19 (FAIL) / +0.00
     - -3.19 (FAIL) / -0.01 at hw_bid[2]
     - -3.26 (FAIL) / -0.09 at hw_bid[3]
     - unchanged, +0.01 at hw_bid[3]
     - unchanged, -0.01 at hw_bid[5]
     - unchanged, -0.04 at hw_wready

After the correction ``make views-compare`` passes on all four with 0 failures (4 constraint
groups without paths, the ``scan_*`` outputs in the functional mode, as before). At every index of
every timed table the model read back lies within -0.01 and +0.01 ps of the block (16 tables of
``rsb_st256``, 8 of each other database, 64 indices each). ``rsb_fast``'s release 1.3 database had
never been compared before: its writer's model fails one item at FF (-2.42 ps; release 1.2's
layout had read -2.65 ps in runs/views-6.rst).

Bad inputs
----------

``make views-compare-arcs-case`` runs two, each of which must fail at pins that the correction
moved and nowhere else:

* the writer's models (written/): they fail the index comparison at every moved index and the items
  above;
* the corrected models with the writer's figure put back at every other moved figure
  (tests/cases/views_arcs_half_written.py): the index comparison fails 32 of 64 indices of each
  moved table (``rsb_st256`` SS -3.19 ps, ``rsb_eco1`` -8.67 and -4.92 ps, ``rsb_fast`` -2.70 and
  -2.42 ps); of the three conditions, ``rsb_st256`` fails two and ``rsb_eco1`` two, ``rsb_fast``
  one.

It passes (both fail as they should) on ``rsb_eco1``, ``rsb_fast`` and ``rsb_st256``. On
``rsb_compact`` the correction moves nothing, so the case stops ("flow/views_arcs.tcl moved no
figure here, so the writer's models are the models") and is no step of that grade's sign-off.

Not done
--------

Output tables are not corrected (step 2); no layout has an output behind such an arc. Only the
functional mode has timing models. The comparison is not in CI: it needs a routed database, and
CI stops at placement. The index comparison allows 0.05 ps of optimism, the writer's rounding.
