views-3: timing models with the port wire's delay at each input edge
=====================================================================

The hand-off views of the release-1.0 layout (the final database of run signoff-5) were built and
compared with the block twice in the build folder, with ``make views views-compare THREADS=4`` and
``VIEWS_DB`` set to the release build's ``flow/6_final.odb``. The first run used the view scripts of
release 1.0 and gave timing models byte for byte equal to the release's own. The second used
flow/views_model.tcl of commit 1376117, the only script that changed. Each model was written in a
session of its own corner, and the second run took 72 s.

Cause
-----

views-2 found the ingress input setup up to 3.4 ps optimistic with 40 ps edges. We took the setup
tables of ``rx_tuser[9]`` apart at both corners and timed the block at the tables' own edges. In the
model's setup tables ``index_1`` is the clock edge and ``index_2`` the data edge (0, 5, 10, 20, 40,
80, 160 ps and the pin's limit). The falling row at an ideal clock edge, in ps:

.. list-table::
   :header-rows: 1

   * - Data edge (ps)
     - 0
     - 5
     - 10
     - 20
     - 40
     - 80
     - 160
   * - FF model of release 1.0
     - 60.78
     - 61.74
     - 62.70
     - 64.18
     - 67.05
     - 71.87
     - 80.13
   * - FF block
     - 60.72
     - 61.80
     - 63.15
     - 66.02
     - 70.43
     - 75.96
     - 84.33
   * - FF model of views-3
     - 60.78
     - 61.87
     - 63.21
     - 66.09
     - 70.50
     - 76.02
     - 84.39

The clock edge is carried well. From an ideal clock edge to a 40 ps one the block's requirement at
FF falls by 5.28 ps and the model's by 5.27 ps. The data edge is not. A 40 ps data edge adds 9.71 ps
in the block and 6.27 ps in the model, so with both edges at 40 ps the block grows by 4.44 ps and
the model by 1.00 ps. At SS the same port gives 149.21 ps with ideal edges and 153.79 ps with 40 ps
clock and data edges in the block, against 149.46 and 150.61 ps in the model of release 1.0.

The missing 3.4 ps is the wire from the pin to the port buffer (``input786``), which turns even an
ideal edge into a 29 ps one at the buffer. With an ideal edge at the pin its late delay is 9.64 ps
at FF, and with a 40 ps edge 13.09 ps (80 ps gives 13.79 ps). At SS the figures are 9.52 and 12.95
ps. The early delay stays at 8.58 ps (FF) and 8.46 ps (SS) whatever the edge, which is why hold
agreed all along. The model writer follows the edge into the buffer, whose delay it gets right, but
keeps the wire at its ideal-edge delay. Each column of the old table falls short of the block by
about this growth (3.38 ps at 40 ps against 3.45 ps, 4.09 ps at 80 ps against 4.15 ps). A 40 ps
``set_input_transition`` on the pin in the model's constraints before writing changed no byte of the
model, so the writer has no setting for it.

Fix
---

flow/views_model.tcl now finishes each model in the session that writes it. After
``write_timing_model`` it reads the setup and hold tables back, times the wire from every input pin
to its loads at each data edge of the tables with the same parasitics and constraints, and adds the
change against an ideal edge to each column, the late delay to setup and the early delay subtracted
from hold. The model file says so in a comment on its second line. A table, pin or arrival that the
step cannot read stops the run. On this layout 3,174 tables of 795 ports were rewritten, and the
largest change was +4.27 ps at FF and +4.22 ps at SS (``rx_tuser[9]``, falling, at the pin's limit).
The hold tables kept their values, because no early wire delay moves with the edge.

Results
-------

The table gives the most optimistic and the most pessimistic input setup figure of the model against
the block over all 793 input setup figures of each session, in ps (model minus block, so a negative
figure is optimistic).

.. list-table::
   :header-rows: 1

   * - Condition
     - Corner
     - Release 1.0, most optimistic
     - Release 1.0, most pessimistic
     - views-3, most optimistic
     - views-3, most pessimistic
   * - constraints' ideal edges, 5 fF
     - SS
     - -0.01
     - +0.59 (``ring_in_data[34]``)
     - -0.01
     - +0.59 (``ring_in_data[34]``)
   * - 40 ps edges, 20 fF
     - SS
     - -3.18 (``rx_tdata[480]``)
     - +0.55
     - -0.01
     - +0.58 (``ring_in_data[34]``)
   * - project's port drivers, 20 fF
     - SS
     - -2.36 (``rx_tdata[461]``)
     - +2.93 (``rx_tdata[477]``)
     - -0.09
     - +4.78 (``rx_tdata[477]``)
   * - constraints' ideal edges, 5 fF
     - FF
     - -0.01
     - +0.29
     - -0.01
     - +0.29
   * - 40 ps edges, 20 fF
     - FF
     - -3.38 (``rx_tuser[9]``)
     - +0.22
     - -0.01
     - +0.25 (``ring_in_data[34]``)
   * - project's port drivers, 20 fF
     - FF
     - -1.24 (``rx_tuser[9]``)
     - +0.62
     - -0.05
     - +2.46 (``rx_tdata[385]``)

Hold, clock to output and every figure under the constraints' own edges are unchanged. The input
hold figures stay within -0.31 and +1.59 ps under every condition.

Verdict
-------

``make views-compare`` ended in FAIL with five items over the 2 ps tolerance, against six before.
The model is now at most 0.01 ps optimistic at 40 ps edges at both corners, and at most 0.09 ps in
setup under any condition, so the top needs no setup margin at the block's inputs for the model's
sake. The listed misses are:

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
     - Difference (ps)
     - Where
   * - ``rx_*`` input setup, SS
     - project's port drivers, 20 fF
     - +4.78 (model too large)
     - ``rx_tdata[477]``
   * - ``rx_*`` input setup, FF
     - project's port drivers, 20 fF
     - +2.46 (model too large)
     - ``rx_tdata[385]``
   * - Worst setup, func, FF
     - written against the project's constraints
     - +2.21
     - whole block
   * - Worst hold, func, FF
     - written against the project's constraints
     - +2.02
     - whole block
   * - Worst hold, shift, FF
     - written against the project's constraints
     - +2.02
     - whole block

The two driver items are pessimistic and come from the Liberty pin, which has a capacitance but no
wire. At ``rx_tdata[477]`` (SS) the driving cell sees the whole 14.4 fF of the pin at once in the
model, and its delay is 2.31 ps longer than in the block, where the wire's resistance shields part
of it. Its edge then reaches the model's table, which was characterized with an ideal edge at the
pin and adds the wire's full slew degradation. In the block the driven wire adds only 1.7 ps of
slew. The wire delay itself agrees, 6.00 ps under the driver against 6.11 ps for a 60 ps ideal edge,
close to the 60.6 ps that the driver gives the model's pin. Before the fix the missing wire growth
hid part of this, and the item read +2.93 ps at SS and -1.24 ps at FF. Under the drivers the old
tables were already 2.93 ps too high at ``rx_tdata[477]`` (SS), and 40 ps edges need the ingress
tables higher still, so no change of the tables alone can pass both conditions. We keep the check as
it is. A top driven like this sees up to 4.8 ps less setup slack at the ingress than flat timing
gives, which is on the safe side. The written constraints' items are those of views-2, untouched
here.

``make views-compare-case`` with the new script failed both bad inputs, as it should.

Not checked
-----------

* Only the functional mode has models, and only SS and FF were compared.
* The correction times every port in one pass for each column of the tables, each port at its own
  column's edge. Every port with a setup or hold table drives one load on this layout, so the
  worst load is the only load. A port with several loads would get the worst one's change.
* The step's own stops (an unknown template, a table without one row to a line, a missing
  arrival) were met once in development, where reset ports without a hold path stopped it, and
  not tried on a prepared bad model.
* No top-level design has read the models.
