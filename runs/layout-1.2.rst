layout-1.2: the 1.15 GHz speed grade from release 1.1
=====================================================

These runs took release 1.1's RTL, testbench and flow to the 1.15 GHz grade (clk_core 869.565 ps,
signoff/rsb_fast.toml). Each trial built the grade from synthesis to GDS in the place-and-route
tool (about six minutes), and was judged on its stage slack reports (our estimates and extraction),
``make cells`` and ``make vt-report``, and on sign-off runs with ``--only`` and their own output
folders. Runs of the same scripts give the same layout whatever the thread count (trial G2 on 6
threads and the same settings on 8 gave the same DEF), so each difference below comes from its
change.

Release 1.1 under the grade's constraints
-----------------------------------------

``signoff run signoff/rsb_fast.toml --only timing`` on signoff-6's layout (commit 5e1f35c):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.039974 ns (at least 0), u_dma_writer.u_reader.current_addr[0]$_DFFE_PP_/QN
         to u_dma_writer.u_reader.free_count[2]$_DFF_P_/D; 58 of 45104 endpoints miss, by 0.9856 ns in all
   figures: period_ns=0.86957 setup_slack_ns=-0.039974 hold_slack_ns=0.011612

``signoff run signoff/rsb_fast.toml --only power,ir`` on the same layout:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.5034 % (at most 2.4), 17.5 mV at clkbuf_leaf_19__022487_ (202.878, 25.38)
   figures: power_mw=111.04

``make grade-report`` sorted the endpoints under 17 ps by class (doc/plan.rst, Speed grade
1.15 GHz): 29 high-fanout selects, 54 paths inside a unit, 12 across units and one port, none at a
memory or on a long wire. The drop is 1.08 times release 1.1's own 2.31%, as the power is
(111.04 against 102.6 mW).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - SLVT
     - ECO setup / hold (own extraction, ps)
     - Sign-off
   * - A
     - the grade's constraints, flow as released
     - 76,708
     - 6.20%
     - +20.0 / +10.5
     - ``--only timing``: setup +30.8 ps (func, SS), hold +9.2 ps (FF); electrical fails: one pin
       at 0.367 ns against 0.32 (``load_slew42746/A``)
   * - G1
     - A, a 15% slew and load margin in the routed repair, M8 and M9 straps at 5 um per rail
     - 76,873
     - 5.20%
     - +21.3 / +9.6
     - ``--only power,ir``: VSS 1.54% (10.7 mV at (76.6, 168.5)), VDD 1.35%, 110.75 mW
   * - G2
     - G1 and the tree buffers over M5 strap pairs (769 of 777 moved)
     - 76,986
     - 5.07%
     - +21.8 / +11.0
     - ``--only power,ir``: VSS 1.55%, VDD 1.20%, 110.80 mW; whole sign-off in a working copy:
       every check that ran passed (below)
   * - G3
     - G2 with the M8 and M9 straps 1.44 um wide in place of 1.6
     - 77,068
     - 5.11%
     - +22.3 / +11.2
     - clean ``make signoff GRADE=fast``: run signoff-7

In trial A the slew miss is a two-pin net between two slew repair buffers that the router took
round the staging macros u_st5 and u_st6 (up to y = 93 um for pins at y = 13 um). Our extraction
read its slew within the limit, so the routed repair kept no room for it. The 15% margin, as
the ECO already kept on the scan enable and test mode trees, mended it.

In G1 and G2 the router reported 192 spacing markers, all between the M8 and M9 supply straps:
straps 1.6 um wide at a 2.5 um pitch leave 0.9 um, and the technology LEF asks 1 um beside
wires of 1 um and wider over a run of 1.8 um. Sign-off's routing check leaves spacing between supply
wires to the DRC deck, and both passed on G2, but the rule is the LEF's, and G3 narrows the straps
to 1.44 um (1.06 um apart), where the router reports none.

G2 moved the tree buffers and nothing else. The tree buffers' own worst drop fell from 9.8 mV
(G1) to 6.8 mV on VSS and the mean over them from 2.4 to 2.1 mV, against 1.55 mV for the mean cell.
The block's worst spot was no longer at a tree buffer in G1, so its figure did not move.

G2's whole sign-off in the working copy (``signoff run signoff/rsb_fast.toml``) passed lock, design,
bench, coverage, structure, crossings, equiv, rtl, macros, grid, parasitics, electrical, slack,
corners, lvs, power, gatesim, ir, drc, mutants and routing before it was stopped to start the clean
run of G3; the constraints' audits (sdc, constrained, exceptions), clocks, placement, size, goals,
faults and record had not reported.
