views-4: hand-off views of the signoff-6 layout against the block
=================================================================

The hand-off views were built by ``make views`` in sign-off run signoff-6, the clean ``make signoff``
of commit e73e814 (release 1.1) in a fresh clone, where the step passed in 35 s. Once it had passed,
``make views-compare THREADS=4`` ran in the same clone on those views. Every view was up to date, so
nothing was rebuilt, and the comparison took 34 s. The view scripts are those of views-3 (commit
1376117), and every session ran in the place-and-route tool on 4 threads.

In release 1.1 every input port buffer is placed at its pin, and about 590 inputs have a delay cell
(HB2xp67 to HB4xp67) as their port buffer. The model writer's correction for the port wire
(runs/views-3.rst) rewrote 3,174 setup and hold tables of 795 ports, as before, but the largest change
is now +0.66 ps at SS and +0.69 ps at FF (``hw_awready``, falling, 40 ps edge), where it was +4.27 ps
at ``rx_tuser[9]`` on the release 1.0 layout. The wire from a pin to its first cell is short now.

Timing models against the block
--------------------------------

The comparison works as in views-2 and views-3: one session times the routed block and one the
Liberty model in a wrapper, with the same SPEF, under three conditions (the constraints' ideal edges
with 5 fF, 40 ps edges with 20 fF, and the project's port drivers with 20 fF). The table gives, for
each port group and condition, the difference at the port where model and block differ most, in ps
(model minus block, from ``build/views/compare/summary.tsv``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS, constraints
     - SS, 40 ps edges
     - SS, port drivers
     - FF, constraints
     - FF, 40 ps edges
     - FF, port drivers
   * - ``cpl_*`` inputs
     - hold
     - +0.00
     - +0.00
     - -0.05
     - +0.00
     - +0.00
     - +0.04
   * - ``cpl_*`` inputs
     - setup
     - +0.00
     - +0.00
     - +0.31
     - +0.00
     - +0.00
     - +0.26
   * - ``cpl_*`` outputs
     - clock to output, early
     - -0.38
     - -0.33
     - -0.16
     - -0.20
     - -0.15
     - -0.21
   * - ``cpl_*`` outputs
     - clock to output, late
     - -0.39
     - -0.17
     - +0.31
     - +0.42
     - +0.39
     - +0.33
   * - ``cr_*`` inputs
     - hold
     - +0.00
     - +0.00
     - +0.13
     - +0.00
     - +0.00
     - +0.10
   * - ``cr_*`` inputs
     - setup
     - +0.00
     - -0.01
     - -0.06
     - +0.00
     - +0.01
     - -0.03
   * - ``cr_*`` outputs
     - clock to output, early
     - -0.10
     - -0.10
     - +0.07
     - -0.16
     - -0.03
     - -0.09
   * - ``cr_*`` outputs
     - clock to output, late
     - -0.08
     - -0.05
     - +0.13
     - +0.19
     - +0.39
     - +0.32
   * - ``db_*`` inputs
     - hold
     - +0.00
     - +0.00
     - +0.13
     - +0.00
     - +0.00
     - +0.09
   * - ``db_*`` inputs
     - setup
     - +0.00
     - +0.00
     - -0.05
     - +0.00
     - -0.01
     - -0.02
   * - ``db_*`` outputs
     - clock to output, early
     - -0.48
     - -0.29
     - -0.12
     - -0.22
     - -0.20
     - -0.27
   * - ``db_*`` outputs
     - clock to output, late
     - -0.46
     - +0.32
     - +0.50
     - +0.25
     - +0.38
     - +0.32
   * - ``desc_*`` inputs
     - hold
     - -0.01
     - +0.00
     - +0.16
     - +0.00
     - +0.00
     - +0.11
   * - ``desc_*`` inputs
     - setup
     - +0.00
     - -0.01
     - +0.11
     - +0.01
     - -0.01
     - +0.13
   * - ``desc_*`` outputs
     - clock to output, early
     - -0.72
     - -0.40
     - -0.22
     - -0.21
     - -0.17
     - -0.24
   * - ``desc_*`` outputs
     - clock to output, late
     - -0.46
     - +0.26
     - +0.45
     - +0.24
     - +0.40
     - +0.34
   * - ``hdr_*`` inputs
     - hold
     - +0.00
     - +0.00
     - +0.15
     - +0.00
     - +0.00
     - +0.11
   * - ``hdr_*`` inputs
     - setup
     - +0.00
     - +0.01
     - -0.06
     - +0.00
     - +0.01
     - +0.07
   * - ``hdr_*`` outputs
     - clock to output, early
     - -0.53
     - -0.42
     - -0.26
     - -0.25
     - -0.23
     - -0.29
   * - ``hdr_*`` outputs
     - clock to output, late
     - -0.59
     - +0.40
     - +0.57
     - +0.46
     - +0.44
     - +0.37
   * - ``hw_*`` inputs
     - hold
     - +0.00
     - +0.00
     - +0.15
     - +0.00
     - +0.00
     - +0.13
   * - ``hw_*`` inputs
     - setup
     - +0.00
     - -0.12
     - +0.44
     - +0.00
     - -0.67
     - +0.37
   * - ``hw_*`` outputs
     - clock to output, early
     - -0.60
     - -0.41
     - -0.25
     - -0.24
     - -0.22
     - -0.28
   * - ``hw_*`` outputs
     - clock to output, late
     - +0.46
     - +0.43
     - +0.60
     - +0.41
     - +0.45
     - +0.39
   * - ``ring_*`` inputs
     - hold
     - +0.00
     - +0.00
     - +0.14
     - +0.00
     - +0.00
     - +0.10
   * - ``ring_*`` inputs
     - setup
     - +0.40
     - +0.40
     - +0.34
     - +0.19
     - +0.19
     - +0.19
   * - ``ring_*`` outputs
     - clock to output, early
     - -0.15
     - -0.38
     - -0.75
     - -0.11
     - -0.32
     - -0.41
   * - ``ring_*`` outputs
     - clock to output, late
     - +1.15
     - +0.62
     - +0.43
     - +0.49
     - +0.39
     - +0.31
   * - ``rx_*`` inputs
     - hold
     - +0.01
     - +0.00
     - +0.16
     - +0.00
     - +0.01
     - +0.13
   * - ``rx_*`` inputs
     - setup
     - +0.22
     - +0.20
     - +0.47
     - +0.10
     - +0.09
     - +0.44
   * - ``rx_*`` outputs
     - clock to output, early
     - -0.37
     - -0.14
     - +0.03
     - -0.14
     - -0.13
     - -0.19
   * - ``rx_*`` outputs
     - clock to output, late
     - -0.47
     - -0.14
     - +0.04
     - +0.21
     - +0.23
     - +0.18
   * - ``scan_*`` inputs, ``clk_core``
     - hold
     - +0.00
     - +0.00
     - +0.13
     - +0.00
     - +0.00
     - +0.10
   * - ``scan_*`` inputs, ``clk_ring``
     - hold
     - +0.00
     - +0.00
     - +0.11
     - +0.00
     - +0.00
     - +0.08
   * - ``scan_*`` inputs, ``clk_core``
     - setup
     - +0.01
     - +0.01
     - +0.12
     - +0.00
     - +0.01
     - +0.08
   * - ``scan_*`` inputs, ``clk_ring``
     - setup
     - +0.00
     - +0.01
     - -0.04
     - +0.00
     - +0.00
     - +0.00


Every figure agrees within 1.15 ps (``ring_out_data[4]``, clock to output, late, SS, constraints'
edges), against the tolerance of 2 ps. Input setup stays between -0.67 ps (``hw_*`` at FF with 40 ps
edges) and +0.47 ps (``rx_*`` at SS with the port drivers) under every condition. The two ingress items
of views-3 are gone. With the project's drivers the ingress setup read +4.78 ps at SS and +2.46 ps at
FF on the release 1.0 layout, and reads +0.47 and +0.44 ps here. Those items came from the wire between
the pin and a port buffer drawn far into the block, whose resistance shielded the driver in the block
but not in the model. With the buffer at the pin there is almost no such wire.

Verdict
-------

``make views-compare`` ended in FAIL with one item over the 2 ps tolerance. It is a listed miss and
the check stays as it is:

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
     - Difference (ps)
     - Where
   * - Worst setup, shift, SS
     - written against the project's constraints
     - +4.53 (written 3,396.61, project 3,392.08)
     - ``ring_in_data[44]`` to ``u_ring_node.ring_out_data[58]``

A trial of the same flow on the release 1.0 synthesis had found the same single item. In the shift
mode at SS the worst setup path of the block starts at a ring input, because every internal path has
the 10 ns period there. Both files count the port budgets from a reference register
(``-reference_pin``). Read alone at SS, the project's ``constraints/rsb.sdc`` takes the ``clk_ring``
register nearest the mean at SS. ``rsb_shift.sdc`` was written in a session with both corners, so it
names the register nearest the mean at both, and on this tree that one sits 3.6 ps early at SS and
3.9 ps early at FF. A probe session at SS on the views' parasitics printed the two launch lines of the
same path:

.. code-block:: text

   project   187.70 ^ u_ring_node.access_addr[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
            5187.70 v input external delay
   written   183.16 ^ u_ring_node.ring_out_data[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
            5183.16 v input external delay

The input delay under the written file starts 4.54 ps earlier, so the ring inputs have 4.5 ps more
setup slack at SS than under the project's constraints. The register's early arrival is 3.71 ps
earlier too, which takes as much from the ring inputs' hold slack (58.13 against 61.84 ps in the
functional mode). The same register stands in ``rsb_func.sdc``. A probe of the functional mode at SS gave the
ring inputs the same +4.53 ps of setup, but there the block's worst setup lies on an internal path
(22.25 ps under both files), and the check, which compares the worst slack of the whole block, does
not see it. In the functional mode at FF the ring inputs agree exactly, and the other port groups are
within 1.4 ps at both corners.

The cause is the ``clk_ring`` tree of this layout, not the writer. On signoff-5 the ring's port
registers lay within 8.7 ps of the mean at SS and the written files agreed within 1.23 ps. Here they
lie from -5.5 to +16.7 ps of the mean (``make integration-ports``), and no register is near the mean
at both corners. A top that times the block with the written files must keep 4.5 ps of setup margin
at the ring inputs at SS. Against the ring's 5 ns budget and over 3.3 ns of slack this costs nothing,
but the files are still optimistic there.

Reset ports
-----------

The comparison lists the reset ports' bounds into the block as notes, as in views-2. In the
functional mode, with ideal edges:

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Block: worst path from the pin, with margin (ps)
     - Model: check against the clock (ps)
     - Left for the top of 941.2 ps
   * - ``rst_core_n``
     - SS
     - 238.2
     - -12.1
     - 703.0
   * - ``rst_core_n``
     - FF
     - 123.0
     - -38.0
     - 818.2
   * - ``rst_ring_n``
     - SS
     - 29.1
     - -148.4
     - 912.1
   * - ``rst_ring_n``
     - FF
     - 16.4
     - -101.3
     - 924.8

``rst_core_n`` takes 65 ps more at SS than on signoff-5 (173.0 ps). The shift mode's figures were not
measured on this layout.

Abstract
--------

The pin check passed. Each of the 2,046 signal pins has one shape on its interface's edge and layers:
west M4 340 and M6 258, east M4 387 and M6 282, north M5 283 and M7 205, south M5 170 and M7 121,
the same counts as on signoff-5. VDD and VSS are 30 M9 straps each, M1 to M8 carry obstructions and
M9 is open.

Constraints
-----------

Each written file and the project's own were read alone at each corner on the views' parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, written / project (ps)
     - Hold WNS, written / project (ps)
   * - func
     - SS
     - 22.25 / 22.25
     - 34.74 / 34.74
   * - func
     - FF
     - 201.41 / 201.63
     - 12.05 / 12.05
   * - shift
     - SS
     - 3,396.61 / 3,392.08
     - 34.74 / 34.74
   * - shift
     - FF
     - 4,177.09 / 4,177.09
     - 12.05 / 12.05

The three items of views-2 and views-3 on the written files at FF (up to +2.21 ps) are within 0.22 ps
here.

Bad inputs
----------

``make views-compare-case`` on the same views, run in the same clone after the comparison, failed
both bad inputs, as it should. An SS model written with the clocks taken back to ideal missed all 36
port groups by 158.0 to 278.9 ps, and a copy of the abstract with ``rx_tlast`` moved to the east edge
failed the pin check.

Not checked
-----------

* Only the functional mode has models, and only SS and FF were compared. No TT model was written.
* The written files are compared by the worst slack of the whole block alone. The 4.5 ps at the ring
  inputs in the functional mode was found by the probe above, not by the check, and a port group
  whose worst path is not the block's worst is not compared at all.
* The views' parasitics come from our extraction. The project's constraints on them give a worst
  setup of 22.25 ps at SS, where sign-off gave 31.6 ps on its own parasitics, so the views are about
  9 ps pessimistic against sign-off in setup. The cause was not looked for.
* The reset bounds of the shift mode were not measured.
* No top-level design has read the views, so the abstract's pin access, the M9 straps under real
  bumps and the GDS against the abstract were not tried. The abstract carries no antenna figures.
* The netlists were not simulated or proved against the RTL here. Sign-off did that for the layout.
