layout-1.8: every configuration laid out anew after the two RTL mends
=====================================================================

Release 1.8 mends two faults in the RTL that all five configurations share (doc/plan.rst, RTL
freeze): the window sequencer waited for a segment's address handshake before its first data
beat, and the ready and valid outputs stayed high for one to two edges after a reset port fell.
The mends change rtl/rsb_dma_window.sv, rtl/rsb_dma_writer.sv and rtl/rsb.sv, so every
configuration needed a new layout. These runs made them in the working copy, each with ``make
GRADE=... gds`` from synthesis on (4 to 9 minutes on 4 to 8 threads), and read the result at the
clock tree stage and after the routed repair.

Synthesis and the reset ports' bound
------------------------------------

The first constraints kept the reset ports' ``set_max_delay`` of one core period and added one of
a ring period from ``rst_ring_n`` to ``ring_out_valid``, whose 5 ns budget the core period could not
hold. Synthesis then missed the clock by 801 to 1,058 ps against 52 to 60 ps without the bound, and
the first layout reached -353.7 ps of setup at the tree stage. Variants in their own folders, each
a whole synthesis (15 s), separated the cause:

.. list-table::
   :header-rows: 1

   * - RTL
     - Reset ports' bound
     - Missed by (ps)
   * - release 1.7
     - one core period from both ports
     - 56
   * - write path mend alone
     - one core period from both ports
     - 34
   * - synchronizer's third register with an asynchronous clear alone
     - one core period from both ports
     - 60
   * - release 1.7
     - and a ring period from ``rst_ring_n`` to ``ring_out_valid`` (``-from``/``-to``, or 900 ps)
     - 801
   * - release 1.7
     - the same written ``-through rst_ring_n``
     - 56 (the exception is not read)
   * - outputs gated, ``ring_out_valid`` not
     - one core period from both ports
     - 823 to 1,048
   * - outputs gated
     - one period of its own domain from each port
     - 1,038 to 1,058
   * - outputs gated
     - none: the clocked checks alone
     - 85 (52 with the third register plain)

Synthesis gives each pin one required time, and a delay bound on paths that end at an output port
gave those ports a second, earlier one (tools/README.rst). The first complete set of layouts was
therefore made with the reset ports timed by their clocked checks alone. Sign-off's constraint
checks refused that: ``constrained`` failed ``port_hold`` ("2 ports are timed against a clock for
setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n, rst_ring_n") and
``sdc`` failed the port budgets, which the limits give no ``rst_*`` port (a record run of
``rsb_compact``). The constraints now bound each reset port by a delay again, one core period from
both ports and one ring period from ``rst_ring_n`` to ``ring_out_valid``, each including the
output's budget, and synthesis alone reads the clocked checks in their place
(constraints/rsb.sdc, Asynchronous resets): it misses by 52 ps, as before. Every layout below was
made again with these constraints.

The third register's asynchronous clear
---------------------------------------

The first layouts carried an asynchronous clear on the synchronizer's third register, so that the
units would be reset at the first edge after the fall. The review found that it carried the fall
into the units' synchronous reset logic and the clock gates' enables at any time in the cycle,
untimed (doc/design_review.rst, Write data before its address). It was taken out before any
sign-off, and the layouts below are of the RTL without it.

ECO 1
-----

``make eco`` first ran ECO 1's metal-only script (flow/eco1.tcl) on the grade's new database. It
stopped at once: ``rx_tuser[15]`` reaches its logic through 2 nets there, where the script asks for
one. Since the mends need a new layout anyway, ECO 1's patched RTL is laid out anew in the released
outline like the compact derivatives (``GRADE=eco1``, signoff/rsb_eco1.toml). flow/eco1.tcl and
eco/eco1_gates.tcl stay in the tree and no longer run.

The test trees
--------------

A sign-off check of ECO 1's first new layout failed on two clock gates' SE pins, 328.2 ps against
the 320 ps slew limit (and the grade's first layout on one scan enable buffer, 330.4 ps). The routed
timing repair times the scan enable and test mode trees under case analysis, and its buffers had
lengthened their wires after the ECO's own test-tree repair. Two repairs inside the ECO session
did not hold: a second pass with the ECO's 15% margin left its new buffers' wires at 345 and 357 ps
once routed, and the same with 30% left 17 violations. flow/test_trees.tcl now repairs the
violating nets alone on the final wires, each round in a session of its own, until one finds none.
On the layouts made with the clocked checks it took ``rsb`` through 1, 1, 1 and 0 violations and
``rsb_eco1`` through 2, 2 and 0; on the final layouts below its first session found none in every
configuration, as it did on the layouts with the released pins below. The compact derivatives'
final DEFs of the clocked-check layouts were byte for byte those before the stage existed.

Pins
----

``rsb_eco1``'s first release run failed its frozen check against the grade: 1,946 pins placed
elsewhere and 1,770 changes of order. The pin placer places the pins against the netlist, so the
grade's new floorplan had moved 1,965 of its 2,046 pins from release 1.7's, and ECO 1's netlist put
them elsewhere again. The released outline now lays release 1.7's pins from a list that
scripts/released_pins.py writes from the floorplan of commit a9e67a9 (flow/released_pins.tcl):
the new floorplan's pins equal that floorplan's in layer, shape, place and status, all 2,046, and
the compact outline takes its pin order from it as before. Every layout was made once more with
them, and the figures below are of those layouts.

Results
-------

After the routed repair and the test trees, on our extraction (the ECO stage's log and slack
report), with the constraints as released:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before the routed repair: setup, hold (ps), limit violations
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router violations
   * - ``rsb``
     - +26.4, -3.1, 0
     - +26.3
     - +11.3
     - 0
   * - ``rsb_eco1``
     - +27.3, -6.0, 0
     - +27.3
     - +11.5
     - 0
   * - ``rsb_fast`` (1.15 GHz)
     - +24.7, -0.8, 5
     - +24.8
     - +10.7
     - 0
   * - ``rsb_compact``
     - +16.1, +1.2, 0
     - +22.1
     - +9.9
     - 0
   * - ``rsb_st256``
     - +2.7, +4.2, 0
     - +26.1
     - +12.0
     - 0

Sign-off's figures and the release runs are in runs/release-1.8.rst.
