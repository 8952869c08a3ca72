views-6: hand-off views of the 1.15 GHz grade against the block
================================================================

The views of the 1.15 GHz grade were built in the clone of run signoff-7 (runs/signoff-7.rst) at
commit c837820, with ``make views GRADE=fast``, on the layout of signoff-7. ``make views-compare
GRADE=fast THREADS=4`` and ``make views-compare-case GRADE=fast THREADS=4`` then ran there. The
scripts are those of views-5 (runs/views-5.rst): constraints written for each mode and corner in a
session with that corner alone, and the written constraints compared with the project's port group
by port group.

The abstract
------------

The grade's M9 straps stand 1.06 um apart, and the abstract writer returns them as one merged M9
obstruction where the 1.0625 GHz grade gets one obstruction a strap. views.tcl then proves from the
routed nets that no signal wire or via reaches M8 or M9, and says so in its log:

::

   views: 120 M9 pin straps came out as 1 obstructions; no signal net uses M8 or M9

The bad input tests/cases/views_signal_m9.tcl adds an M9 wire to a signal net, and the check stops on
it (``make views-compare-case``):

::

   Error: views.tcl, 72 views: 1 lines of signal routing on M8 or M9, beside the supply straps
   PASS views fails the signal wire on M9

The LEF check passed: 2,046 signal pins, each on its interface's edge and layers.

Written constraints against the project's
-----------------------------------------

All 190 group figures agree to 0.00 ps in both modes at SS and FF (setup and hold of the inputs and
outputs of every port group on each clock, and of the register-to-register paths). The ``scan_*``
outputs have no timed path in the functional mode under either file (NONE, 4 items), as on the
1.0625 GHz grade. The moved ring input delays of the bad input fail the ring inputs by +5.00 ps of
setup and -5.00 ps of hold at SS.

Timing models against the block
-------------------------------

Every model figure lies within 1.00 ps of the block but one, under the three conditions of views-4
(the constraints' edges with 5 fF, 40 ps edges with 20 fF, the project's port drivers with 20 fF):

::

   FAIL timing FF 40 ps edges, 20 fF, hw_* input setup clk_core: 10 ports, block 31.0 ps, model 31.0 ps,
        largest difference -2.65 ps at hw_awready

At FF with 40 ps edges the block gives ``hw_awready`` a setup figure of 16.61 ps into
``u_dma_writer.u_window.addresses_ahead[2]`` and the model 13.96 ps. With the constraints' edges the
two read 12.36 and 11.44 ps (-0.92 ps), and with the port drivers 12.28 and 11.28 ps (-1.00 ps). The
figure is the time that the pin needs before the clock (a larger figure is less slack), so the model
is optimistic there by 2.65 ps; an earlier text of this record read it as slack and pessimism. The
section "hw_awready at FF with 40 ps edges" below traces it to the model writer, which leaves out
the block's paths through one full adder's output-to-output arc. ``make views-compare`` therefore
ends in FAIL on this one item, which is listed as open.

Verdict
-------

``make views-compare GRADE=fast``: FAIL, 1 failure (the model item above), 4 groups without paths.
``make views-compare-case GRADE=fast``: PASS, all three bad inputs of the comparison fail, and the
signal wire on M9 fails the abstract check. The views' parasitics come from the place-and-route
tool's extraction, whose heavier capacitance views-5 measured on the 1.0625 GHz grade; it was not
measured again on this grade.

hw_awready at FF with 40 ps edges
---------------------------------

The comparison's figure at an input is a setup time at the pin (data delay less the capture clock's
latency, plus the flop's setup), so a larger figure means less slack. The model reads 2.65 ps less
than the block and is optimistic at this port, not pessimistic as first read. With the model
constraints, a plain input delay of 434.2 ps and 40 ps edges on ``hw_awready`` and ``clk_core``, a
session of the place-and-route tool on this layout gave 390.75 ps of slack in the block and
393.41 ps with the model.

The block's worst path runs from a falling ``hw_awready`` through ``input114`` (BUFx3),
``rebuffer40402`` and NAND2 ``_093241_`` into three chained FAx1 carries, then from CON to SN of
``_099165_``, an output-to-output arc of the asap7 cell, and through ``_099166_`` to a rising D of
``addresses_ahead[2]``. The 40 ps edges add 9.36 ps of data delay (``input114`` 12.60 to 20.98 ps,
port wire 1.53 to 2.21 ps) and 5.11 ps of capture latency (``clkbuf_0_clk_core`` 9.56 to 14.70 ps),
so the figure rises from 12.36 to 16.61 ps. The cells' tables start at 5 ps, and ``input114/A``
sees 4.62 ps under the ideal edge and 44.6 ps under the 40 ps edge. Both 0 and 40 ps are points on
both axes of the model's table, so the model reads them without interpolation.

The model follows the edges (its fall table rises by 4.26 ps from 0 to 40 ps, the block's figure by
4.25 ps), but at both points it holds the block's worst path that avoids the CON to SN arc of
``_099165_``, into a falling D of ``addresses_ahead[3]`` (9.70 and 13.96 ps). With that flop's
setup check disabled, write_timing_model gave 0.93 and 5.57 ps for a rising and a falling input,
which the block gives exactly with the arc disabled, against 3.45 and 12.36 ps with it. Under the
constraints' edges the model's worst figure is the rising input (11.44 ps, equal to the block's),
which hid most of the loss (-0.92 ps).

Over the 3,172 setup and hold figures of the inputs at FF under ideal edges, taken at the flops' D
pins, this is the only one that the model reads below the block, and disabling CON to SN in all 143
FAx1 cells moves the block's figures at ``hw_awready`` alone. The views scripts are not changed,
because the loss is inside the writer and the tables could be mended only from the block's own
timing, which the comparison checks them against. The item stays open as a limitation of the model
writer. Stand-alone netlists of one and of three chained FAx1 cells did not isolate it further,
since there the writer read 1.2 to 32.6 ps above the timer with or without the arc. SS was not
traced.
