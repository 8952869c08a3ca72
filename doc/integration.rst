Receive scatter buffer integration
==================================

The receive scatter buffer is hardened as one flat block, ``rsb``, in ASAP7. It is placed between
the packet parser on its west edge and the PCIe host interface on its east edge, with the core
cluster to the north and the descriptor pusher, the register ring and the test controller to the
south. It runs on two asynchronous clocks, ``clk_core`` at 1.0625 GHz and ``clk_ring`` at
100 MHz, and takes its supply from the chip's bumps on its own M9 straps. doc/interface.rst
specifies its ports and registers, and doc/plan.rst describes how it is built.

Every figure below names the run it came from. The layout figures come from the final layout of
sign-off run signoff-6 (commit e73e814, release 1.1) and are printed by ``make integration``, which
reads a finished layout without starting any layout stage:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Prints
   * - ``make integration-pins``
     - flow/report_pins.tcl
     - outline, signal pins by side, layer and bus, supply straps and bumps
   * - ``make integration-ports``
     - flow/report_ports.tcl
     - slack at each port group and the clock arrival at the flops behind it, one session for
       each of SS and FF in the modes ``func`` and ``shift``

By default both read ``build/flow/6_final.odb`` and the parasitics of the last whole sign-off run
(``build/signoff/rsb/parasitics``). ``INTEGRATION_DB``, ``INTEGRATION_SPEF_DIR`` and
``INTEGRATION_MACRO_LIBS`` name others, and the reports go to ``build/integration``.

Outline
-------

The die has its origin at its lower-left corner, and the core keeps a margin of 2.16 um on every
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um2)
   * - Die
     - 0, 0
     - 306.882, 193.590
     - 306.882 x 193.590
     - 59,409.3
   * - Core, 701 rows of 5,603 ``asap7sc7p5t`` sites
     - 2.160, 2.160
     - 304.722, 191.430
     - 302.562 x 189.270
     - 57,265.9

Signals are routed on M2 to M7, and M8 and M9 carry the block's power grid only, with the supply
pins on M9.

Pins
----

The block has 2,046 signal pins, each on the die edge. ``make integration-pins`` on the signoff-6
layout printed the same outline, pins and supply straps as on signoff-5, and every pin of the two
final layouts has the same place and layer. Pins on the west and east edges are on M4
and M6, those on the north and south edges on M5 and M7, with the bits of a bus alternating
between the two layers. A pin is 0.024 um wide and 0.084 um deep on M4 and M5, and 0.032 um wide
and 0.069 um deep on M6 and M7. Positions below are pin centres along the edge, in um from the
die origin.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Edge
     - Interface
     - Pins
     - Along the edge (um)
   * - North, y = 193.590 (M5 283, M7 205)
     - ``clk_core``, ``rst_core_n``
     - 2
     - 153.420, 154.428 (M5)
   * -
     - Doorbell ``db_*``
     - 66
     - 13.968 to 21.136, and the tied ``db_data[63:48]`` at 9.324 to 11.408
   * -
     - Header read ``hdr_*``
     - 282
     - address, length and handshakes at 18.828 to 21.264. ``hdr_rdata`` in two stretches,
       81 bits at 13.328 to 22.188 and 175 at 200.268 to 211.088, with ``hdr_rvalid``,
       ``hdr_rready`` and ``hdr_rlast`` at 200.460 to 200.748. The unused ``hdr_araddr[4:0]``
       at 0.780 to 0.876 and 305.808 to 305.964.
   * -
     - Slot credit ``cr_*``
     - 8
     - 18.252 to 21.228
   * -
     - Completion ``cpl_*``
     - 130
     - ``cpl_data[63:0]`` at 273.324 to 286.668 and ``cpl_data[64]`` at 226.956, ``cpl_valid``
       at 213.516, ``cpl_ready`` at 219.564, and the tied ``cpl_data[127:65]`` at 3.088 to 9.900
   * - East, x = 306.882 (M4 387, M6 282)
     - Host write ``hw_*``
     - 669
     - W channel at 28.524 to 99.084 (``hw_wdata`` 28.524 to 74.512, ``hw_wstrb`` 75.152 to
       97.164), AW channel at 82.064 to 99.180, B channel at 101.484 to 111.276. The unused
       ``hw_bresp[0]`` at 0.780.
   * - South, y = 0 (M5 170, M7 121)
     - Descriptor push ``desc_*``
     - 141
     - 18.924 to 31.504. Of the ignored ``desc_data[127:80]``, 44 bits lie at 0.780 to 2.124 and
       304.524 to 305.552.
   * -
     - Register ring ``ring_*``
     - 130
     - both data buses in two stretches, 64 bits at 31.596 to 35.148 and 64 at 234.252 to
       245.904, the valid bits at 234.444 (in) and 247.312 (out)
   * -
     - ``clk_ring``, ``rst_ring_n``
     - 2
     - 234.384 (M7), 34.764 (M5)
   * -
     - Scan and test
     - 18
     - ``scan_en`` 234.348, ``test_mode`` 35.052, ``scan_out`` 249.228 to 250.476,
       ``scan_in`` 305.580 to 306.060
   * - West, x = 0 (M4 340, M6 258)
     - Ingress ``rx_*``
     - 598
     - 88.428 to 131.244 (``rx_tdata`` 88.428 to 131.244, ``rx_tkeep`` 90.636 to 117.036)

The floorplan keeps pins off the edge beside the macros. On the north edge the header macros
take 22.2 to 200.2 um and the context macro 288.0 um to the corner. On the south edge the
descriptor macro takes 2.2 to 18.9 um and the staging macros 35.2 to 234.2 um. That is why
``hdr_rdata`` and the ring buses are split into two stretches each, which the cluster and the ring
must both reach. The ports that the block never reads (``hdr_araddr[4:0]``, ``hw_bresp[0]`` and
``desc_data[127:80]``) and those that it drives from a tie cell (``cpl_data[127:65]`` and
``db_data[63:48]``, always zero) lie at the ends of their edges, and need no wire unless the
neighbour's protocol logic asks for one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Mean arrival at the flops, SS / TT / FF (ps)
     - Latest sink, SS / TT / FF (ps)
   * - ``clk_core``
     - 941.176 ps
     - north, 153.420
     - 240.6 / 187.1 / 159.5
     - 289.0 / 228.1 / 197.2
   * - ``clk_ring``
     - 10 ns
     - south, 234.384
     - 179.2 / 144.4 / 126.5
     -

The two clocks are asynchronous, and every crossing between them is inside the block, so the
chip's constraints need no relation between them. In the scan shift mode both clock ports run at
10 ns under the same names. Either clock may stop under the conditions of doc/interface.rst, Clocks
and resets, which also gives the ring's answers while ``clk_core`` is stopped.

The mean arrivals are sign-off's, from the signoff-6 report, and the ``make integration-ports``
sessions read the same within 0.1 ps (240.5 ps at SS and 159.5 ps at FF). The latest sink is the
insertion delay that ``make layout-targets`` measured in the project's checks of signoff-6, memory
clock pins included, against the limit of 350 ps at SS. That check counts the constraints' derates,
and its own mean over the same sinks is 259.5 ps at SS.

The port budgets below count from the mean arrival at the flops, not from the clock pin. To
balance ``clk_core`` with the parser and the host interface, the chip's tree should therefore
treat the block's ``clk_core`` pin as a sink with the mean arrival as its insertion delay
(240.6 ps at SS), so that the neighbours' port flops are clocked with the block's average flop.
Any difference between the two comes out of the budgets. The block's own port flops lie close to
the mean: from -13.9 to +16.4 ps at SS and from -12.6 to +14.3 ps at FF on the functional
``clk_core`` ports, and down to -17.0 ps at SS behind the scan inputs (``make
integration-ports``). Sign-off found its
port registers at most 16.9 ps (SS), 14.9 ps (TT) and 14.4 ps (FF) from the mean, against its
limit of 47.1 ps, and a skew of 45.1 ps across all registers. The ``clk_ring`` port registers
spread wider than on signoff-5, from -5.5 to +16.7 ps of the mean at SS.

Port budgets
------------

The block assumes the following of its neighbours in the functional mode, with every time
counted from the mean clock arrival at its flops. An input changes no earlier than that arrival
(minimum delay 0) and is stable at the pin at most its budget after it. An output is stable at
the pin at least its budget before the next edge, and the neighbour must take it with no hold
time beyond that edge (minimum delay 0). Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF, so a neighbour must buffer close to the
pins. The clock uncertainty is 28 ps for setup and 8 ps for hold on both clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Budget (ps)
   * - ``rx_*``
     - parser
     - 380
   * - ``desc_*``
     - descriptor pusher
     - 420
   * - ``hw_*``
     - host interface
     - 470
   * - ``db_*``, ``hdr_*``, ``cr_*``, ``cpl_*``
     - core cluster
     - 500
   * - ``ring_*``
     - register ring
     - 5,000
   * - ``scan_*``, ``test_mode``
     - test controller
     - half the period of the chain's clock

The reset ports have no budget. Each is bounded inside the block by a maximum delay from the pin,
counted from the clock edge at the pin: one core period to its synchronizer and to its domain's
ready and valid outputs, there with each output's budget included, one ring period from
``rst_ring_n`` to ``ring_out_valid``, and 10 ns in the shift mode. A fall of the port at or before
a rising edge of its clock at the block's clock pin therefore stops every transfer from the next
edge on. The open items below give what the block leaves of the bound to the top.

The slack left at each port group was read with ``make integration-ports`` on the signoff-6
layout, with sign-off's parasitics. The asap7 kit has one set of extraction rules, so the SS and
FF parasitics are the same and the corners differ in their cells only. Slack is the worst over
the group's ports, and a group's port flops are those that its ports reach or come from.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Worst port at FF hold
     - Port flops from the mean, SS (ps)
   * - Ingress
     - in
     - 56.5 / 271.7
     - 38.9 / 16.0
     - ``rx_tdata[349]``
     - -10.3 to +12.3
   * - Ingress
     - out
     - 239.8 / 385.6
     - 167.6 / 79.2
     - ``rx_tready``
     - +8.2
   * - Descriptors
     - in
     - 76.8 / 252.2
     - 39.7 / 16.0
     - ``desc_queue[2]``
     - -11.8 to +8.5
   * - Descriptors
     - out
     - 126.1 / 306.4
     - 123.8 / 56.7
     - ``desc_credit_queue[2]``
     - -0.7 to +8.6
   * - Host write
     - in
     - 80.5 / 232.7
     - 48.0 / 16.8
     - ``hw_bid[3]``
     - -8.2 to +9.4
   * - Host write
     - out
     - 97.4 / 242.7
     - 77.9 / 32.6
     - ``hw_wstrb[18]``
     - -10.1 to +9.8
   * - Doorbell
     - in
     - 82.5 / 219.6
     - 43.0 / 22.0
     - ``db_ready``
     - -2.0 to +16.4
   * - Doorbell
     - out
     - 119.4 / 256.4
     - 101.9 / 46.3
     - ``db_data[35]``
     - -2.7 to +16.4
   * - Header read
     - in
     - 63.6 / 199.8
     - 66.3 / 20.8
     - ``hdr_araddr[8]``
     - -0.4 to +13.2
   * - Header read
     - out
     - 90.9 / 254.7
     - 75.4 / 29.9
     - ``hdr_rdata[200]``
     - -5.4 to +13.2
   * - Slot credit
     - in
     - 59.9 / 197.6
     - 64.3 / 18.9
     - ``cr_slot[0]``
     - +6.0 to +12.7
   * - Slot credit
     - out
     - 186.2 / 291.6
     - 121.3 / 58.4
     - ``cr_ready``
     - +12.1
   * - Completion
     - in
     - 56.8 / 213.9
     - 52.7 / 20.4
     - ``cpl_ready``
     - -13.9 to +5.6
   * - Completion
     - out
     - 108.4 / 239.4
     - 82.9 / 31.5
     - ``cpl_data[45]``
     - -8.3 to +8.6
   * - Ring
     - in
     - 3,457.3 / 4,207.6
     - 62.1 / 19.0
     - ``ring_in_data[53]``
     - -5.5 to +16.7 (``clk_ring``)
   * - Ring
     - out
     - 4,471.6 / 4,724.7
     - 94.7 / 46.0
     - ``ring_out_data[9]``
     - -5.3 to +7.5 (``clk_ring``)
   * - Scan
     - in
     - 100.3 / 259.8
     - 55.2 / 14.4
     - ``scan_in[6]``
     - -17.0 to +9.1

The worst hold slack at any port is 14.4 ps at FF, on ``scan_in[6]``, which is held by the test
controller, and the worst on a functional interface is 16.0 ps, on ``rx_tdata[349]`` and
``desc_queue[2]``. The block's own worst, 11.6 ps, lies on a path inside it. The parser's and the
descriptor pusher's clocks may therefore reach their port flops at most 16.0 ps before the block's
mean arrival at FF, or they must delay their data by the difference. The tightest setup is at SS on
``rx_tuser[9]`` (56.5 ps), ``cpl_ready`` (56.8 ps) and ``cr_valid`` (59.9 ps), so the parser and the
cluster must keep to their budgets there. None of these inputs has a delay cell. On signoff-5 the
same groups kept 79.5, 112.6 and 74.1 ps. The scan outputs have no timed path in the
functional mode, where ``scan_en`` holds them low.

These sessions read the worst setup of the whole block 0.8 ps below sign-off's figure (30.8
against 31.6 ps at SS) and the same worst hold (11.6 ps at FF), because they are not sign-off's
own timing session. Every path through a memory is an estimate with a 10% derate, since the
memory views are typical only.

Input ports
~~~~~~~~~~~

In release 1.1 every input port buffer is placed at its pin, where release 1.0 let placement draw
it towards its loads. On the signoff-6 layout 786 of the 794 inputs with a single buffer have it
within 10 um of the pin. The other eight (``rx_tvalid``, ``rx_tuser[8]``, ``rx_tuser[9]``,
``hw_awready``, ``hw_bvalid``, ``cpl_ready``, ``desc_valid`` and ``scan_in[4]``) have it 14 to 50 um
in. On signoff-5, 284 port buffers stood more than 20 um from their pins, up to 80 um.

About 590 inputs have a delay cell as their port buffer, because they missed the 10 ps hold margin at
the tree stage while keeping at least 150 ps of setup slack at SS. The flow took the shortest cell
that covers the miss. Three of the delay cells (``ring_in_data[44]``, ``[46]`` and ``[50]``) later got
a ``BUFx2_ASAP7_75t_R`` hold buffer between the pin and the cell from the ECO. The port list can be
read from the netlist ``rsb.v`` of the hand-off views, as the ``HB*xp67`` cells driven by a port.

.. list-table::
   :header-rows: 1

   * - Port buffer
     - Inputs
     - Groups
     - Pin capacitance, SS / FF (fF)
     - Buffer delay, late at SS / early at FF (ps)
   * - ``HB2xp67_ASAP7_75t_R``
     - 240
     - ``rx_*`` 147, ``desc_*`` 48, ``ring_*`` 44, ``scan_in[6]``
     - 0.65 to 1.49 / 0.72 to 1.55
     - 52.6 to 124.2 (median 54.0) / 18.2 to 47.0 (median 18.9)
   * - ``HB3xp67_ASAP7_75t_R``
     - 248
     - ``rx_*`` 211, ``desc_*`` 25, ``ring_*`` 12
     - 0.78 to 1.38 / 0.87 to 1.47
     - 77.4 to 148.0 (median 122.8) / 25.8 to 56.6 (median 45.4)
   * - ``HB4xp67_ASAP7_75t_R``
     - 102
     - ``rx_*`` 83, ``hdr_*`` 16, ``cr_*`` 3
     - 0.91 to 1.72 / 1.04 to 1.85
     - 102.7 to 172.0 (median 131.9) / 33.4 to 63.5 (median 45.6)
   * - ``BUFx2``, ``BUFx3`` or ``BUFx4``, no delay cell
     - 203
     - every group
     - 0.74 to 1.78 / 0.81 to 1.85, and 1.96 to 5.72 / 2.07 to 5.83 at the eight far buffers
     - 22.4 to 47.4 / 9.5 to 16.2

The pin capacitance is that of the hand-off views' Liberty models (``rsb_func_SS.lib`` and
``rsb_func_FF.lib``), which count the port wire and the first cell. The delay cells' own input pins
take 0.45 to 0.68 fF at SS and 0.52 to 0.80 fF at FF (the kit's RVT Liberty), about as much as the
plain buffers, so a neighbour drives no more load than before. Every input now reads under 1.9 fF,
apart from the eight far buffers, ``test_mode`` (5.7 fF), ``scan_en`` (25.2 fF, the first level of
its buffer tree) and the 54 idle inputs (under 0.02 fF). On signoff-5 a port with its buffer deep in
the block read up to 18.3 fF (``rx_tuser[9]``).

The delay cell adds its delay to the input path, at the median about 20 ps (HB2xp67), 90 ps
(HB3xp67) and 95 ps (HB4xp67) more than a plain port buffer at SS. The buffer delays above run from
the input pin of the cell to its output, with the constraints' derates, and were read in a timing
session of our own on the signoff-6 layout with sign-off's parasitics in the functional mode, not
by a make target. The port slack above and the timing models include these delays, so the budgets
stand as they are.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. At power-up both are asserted while the clocks start,
and each must stay asserted for at least 100 ns while both clocks run. That covers two
``clk_ring`` cycles for the other domain to see it, the synchronizer and reset pipeline, and the
clock gate latches. Every ready and valid output of a domain is low from the fall of its reset
pin, during its reset and for up to eight cycles of its own clock after the pin rises. A neighbour
may present a transfer from the first cycle after the release. doc/interface.rst, Clocks and
resets, gives the edge by which it is taken and the ring frames that the node may drop around a
ring reset.

Each ready and valid output passes an AND gate with its domain's reset pin, so it falls with the
pin at any time in the cycle, while the logic behind it is reset by the third edge. A fall at or
before a rising edge of the clock at the block's clock pin stops every transfer from the next
edge on (Port budgets gives the bound). A neighbour that stays out of reset sees the outputs fall
within the cycle of a later fall, so the transfer at the first edge after it may be taken on its
side and is then lost in the block's reset: for a reset of one domain alone, its neighbours
present no transfer in the cycle of the fall, or count that one as lost. On ``ring_out`` the
next node may or may not take the frame that was leaving in that cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - When alone
   * - ``rst_core_n``
     - 100 ns with both clocks running
     - only after a drain (``CTRL.DRAIN``, then ``STATUS.DRAINED``) or together with the
       neighbours' resets, since it cuts bursts and completions in progress
   * - ``rst_ring_n``
     - 100 ns with both clocks running
     - at any time. The core keeps its state and an access in progress is dropped.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V, on a grid from M1 to M9 (``make
integration-pins``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.120
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.600
     - 10.0
   * - M9 (pins)
     - vertical, the whole core height
     - 1.600
     - 10.0, VDD from x = 5.941 to 295.941, VSS from 10.941 to 300.941

The memories' supply pins on M4 join the M5 straps that cross them. The grid expects bumps on a
50 um grid centred on the die: 24 VDD bumps at x = 15.941 + 50i (i = 0 to 5) and y = 21.795 + 50j
(j = 0 to 3), and 18 VSS bumps moved 25 um in x and y, at x = 40.941 + 50i and y = 46.795 + 50j
(j = 0 to 2). Each bump has a 16 um landing over an M9 strap of its own net, and the nine points
along that covered strap are its feed points (216 for VDD, 162 for VSS). The chip's bump array
must land on these positions, so the block's origin is placed on the chip's grid accordingly, or
flow/bump_grid.tcl is given the chip's positions and the layout is built again.

Sign-off (signoff-6) found a static drop of 2.312% (16.2 mV) on VSS and 1.582% (11.1 mV) on VDD
at the full-load workload (102.6 mW at the typical corner, 53.4 mW of it in the memories), with the
feed points as ideal supplies. Static drop is linear in current, so the requirement of 3% at 1.25
times peak power is 2.4% at peak, and the block's worst 2.312% gives 2.89% at 1.25 times peak
(signoff-5: 2.168%). The drop above the bumps, in the package and the chip's own grid, is not
included. The memory power is a fixed figure per macro, so the drop is an estimate. Sign-off
counts every memory as enabled on every cycle for the drop. doc/power.rst gives the block's power at idle, quarter and full load
with each memory's enabled cycles only, and how it is estimated.

The 1.15 GHz grade
------------------

The block also comes as a 1.15 GHz grade (``clk_core`` period 869.565 ps, doc/plan.rst, Speed grade
1.15 GHz), built by ``make signoff GRADE=fast`` and signed off in run signoff-7. Its outline, macro
placement, pins and bump positions are those above. What the chip sees differently:

* Port budgets on ``clk_core`` keep their fraction of the period: ingress 351.1 ps, descriptor push
  388.0 ps, host write 434.2 ps, and 462.0 ps at the doorbell, header read, slot credit and
  completion ports. The ring keeps 5 ns. ``make integration-ports GRADE=fast`` on signoff-7's layout
  and parasitics gave the worst setup slack at a port at SS in the functional mode as +32.1 ps
  (``rx_tuser[8]``) and the worst hold slack at a port at FF as +14.7 ps (``ring_in_data[55]``);
  the flops behind each port group lie within -13.3 and +18.5 ps of the mean clock arrival.
* The clock tree's insertion at SS is 298.1 ps to the latest sink, memory clock pins included (TT
  237.3, FF 206.5 ps; ``make layout-targets GRADE=fast``).
* M8 and M9 straps stand at half the pitch, 5 um for each net, and are 1.44 um wide: 60 M9 straps of
  VDD from x = 5.941 to 300.941 and 60 of VSS from 8.441 to 303.441, the whole core height. A VDD
  bump's landing covers the VDD straps at its centre and 5 um either side (27 feed points); a VSS
  bump's covers the VSS straps 2.5 and 7.5 um either side of its centre (36 feed points), 648 for
  each net. The straps stand 1.06 um apart, and the abstract gives M9 as one
  obstruction with 120 pin straps in it (runs/views-6.rst).
* Sign-off found a static drop of 1.54% (10.8 mV) on VSS and 1.21% (8.5 mV) on VDD at the grade's
  full-load workload (111.13 mW at the typical corner, the memories at 4.329, 3.788 and 2.165 mW
  each), against 2.50% for release 1.1's grid at the same load.
* The hand-off views of the grade are built into build/fast/views with the same files as above
  (runs/views-6.rst). In release 1.2 one model figure was 2.65 ps optimistic (``hw_awready`` setup
  at FF with 40 ps edges), since the timing-model writer leaves out the block's paths through one
  FAx1's CON to SN arc; from release 1.7 the models carry those paths (Release 1.7 below).

Scan
----

There are eight chains: 0 to 6 on ``clk_core``, seven chains of 2,862 or 2,863 flops, and 7 on
``clk_ring``, 193 flops (``make scan-shift`` in the checks of signoff-6). The 14 flops of the
synchronizers and the reset release stages are in no chain. Shift runs with ``scan_en`` and
``test_mode`` high and both clock ports at 100 MHz, so one load of the longest chain takes 2,863
cycles (28.6 us). The ASAP7 scan flop has an inverted output, so a chain inverts at every flop, and
chains 0 and 3 (2,862 flops) come out true while the others come out inverted.

In release 1.1 the chains are stitched again after the clock tree, in the order of a walk down each
clock's tree, so that a chain takes all flops under one clock leaf before it moves on. The lengths
and ports are those of release 1.0, but the order of the flops is new, and any test pattern or
chain description made from the signoff-5 order must be made again. The flow writes the order at
the tree stage to ``build/flow/scan_chains.txt``, one line per flop with its chain, its position
(``scan_in`` feeds position 0) and its instance. On signoff-6, 2,607 links run between flops of
different leaves, and the longest link is 190.8 um.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Budget, func / shift
   * - ``scan_en``
     - shift enable, 0 in functional mode
     - 470.6 ps / 5 ns
   * - ``test_mode``
     - 1 under test, bypasses the reset synchronizers
     - 470.6 ps / 5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - chains on ``clk_core``
     - 470.6 ps / 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain on ``clk_ring``
     - 5 ns / 5 ns

In the shift mode the scan ports keep at least 4,439.3 ps of setup slack at SS, and their worst
hold slack is 55.2 ps at SS and 14.4 ps at FF, both at ``scan_in[6]``, whose port buffer is a delay
cell (``make integration-ports``). ``make scan-shift`` shifted every chain through on the signoff-6
layout and matched it against the chain order.

Each ``scan_out`` leaves through a kept AND gate with ``scan_en``, so it is low in functional
mode, and a port buffer after the gate drives the pin.

In test mode (``test_mode`` high) each reset pin drives its domain's reset directly, past the
synchronizer, so the test controller controls the resets through the pins. The domain is in reset
at every clock edge while its pin is low and leaves it at the first edge after the pin rises.
``test_mode`` may change only while both reset pins are low, because the reset select can pulse
the reset as it switches. doc/interface.rst gives the whole behaviour in its Test mode paragraph
(Clocks and resets), including when the ready outputs and the ring node follow.

Memory BIST
-----------

The BIST runs March C- with solid backgrounds, the elements up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0) and up (r0), over all 14 memories. It is reached through the
register ring, and only from the drained state.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use
   * - 0x0100
     - ``CTRL``
     - bit 0 ``DRAIN``
   * - 0x0101
     - ``STATUS``
     - bit 0 ``DRAINED``, bit 1 ``BIST_BUSY``, bit 2 ``BIST_DONE``, bit 3 ``BIST_PASS``,
       bit 4 ``LOCKED``
   * - 0x0102
     - ``BIST_START``
     - writing bit 0 as 1 starts the BIST if ``DRAINED`` is 1 and it is not busy
   * - 0x0103
     - ``BIST_RESULT``
     - bits 3:0 first failing memory, bit 4 a failure was seen, bits 15:8 its address

A run goes as follows:

1. Write ``CTRL`` as 1 and poll ``STATUS`` until ``DRAINED`` is 1.
2. Write ``BIST_START`` as 1. With a hop count of 0 and tag 0 the request frame is
   0x4000_0102_0000_0001. The start sets ``LOCKED``, which holds ``rx_tready``, ``desc_ready``,
   ``hdr_arready`` and ``cr_ready`` low until the next core reset.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1 (the read request of ``STATUS`` is
   0x0000_0101_0000_0000), then read ``BIST_PASS`` and ``BIST_RESULT``.
4. Assert ``rst_core_n`` to unlock the ports and resume traffic.

The memories are numbered as in ``BIST_RESULT``:

.. list-table::
   :header-rows: 1

   * - Number
     - Memory
     - Words
   * - 0 to 7
     - staging, ``u_staging.u_st0`` to ``u_st7``
     - 256
   * - 8
     - descriptors, ``u_chain_walker.u_desc_ram``
     - 256
   * - 9 to 12
     - headers, ``u_header_buffer.u_hb0`` to ``u_hb3``
     - 64
   * - 13
     - packet contexts, ``u_scoreboard.u_ctx_ram``
     - 128

March C- takes 10 cycles per word. The memories of one depth take the same commands together,
and the depths run one after the other: 2,560 cycles for the 256-word memories (0 to 8), 1,280
for the context memory and 640 for the header memories, 4,480 cycles in all. The last compares
take eight more, and ``BIST_DONE`` rises 4,488 ``clk_core`` cycles after the BIST takes its
start, which is one cycle after the core acknowledges the ring write. At 1.0625 GHz that is
4.22 us, or about 423 ``clk_ring`` cycles, to which the ring accesses add their own time (up to
16 ``clk_ring`` cycles each). The count follows from rtl/rsb_mbist.sv. A simulation of the
testbench's ``bist`` test (seed 1) with a counter on the BIST signals gave 4,488 cycles in each
of its five runs, one passing and four with a stuck bit, on the RTL of commit 7c61f21, whose BIST
and register logic are those of e097802.

Hand-off views
--------------

``make views`` builds the views for the chip from the final layout into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rsb.lef``
     - abstract: outline, pins on their sides and layers, obstructions, M9 supply straps
   * - ``rsb_func_SS.lib``, ``rsb_func_FF.lib``
     - timing models of the functional mode at SS and FF
   * - ``rsb.v``
     - final netlist
   * - ``rsb_SS.spef``, ``rsb_TT.spef``, ``rsb_FF.spef``
     - parasitics at each corner
   * - ``rsb_func_SS.sdc``, ``rsb_func_FF.sdc``, ``rsb_shift_SS.sdc``, ``rsb_shift_FF.sdc``
     - constraints of each mode and corner, written after the clock tree in a session with that
       corner alone, standing alone (``*_model.sdc``: the same without port drivers, from which
       the timing models were written)

runs/views-4.rst compares the views of the signoff-6 layout with the block. The timing models agree
with the block within 1.15 ps at every port group, under the views' own constraints, with 40 ps
edges and 20 fF, and with the project's port drivers, so the top needs no margin at the block's
ports for the models' sake. The abstract has each pin on its interface's edge and layers. The
views' parasitics come from the place-and-route tool's extraction, which gives the whole block about
9 ps less setup slack at SS than sign-off's (22.3 against 31.6 ps) and the same hold slack at FF
within 0.5 ps, so a top that reads them sees the block slightly worse than sign-off did. That
extraction reads 8.3% more capacitance than sign-off's (runs/views-5.rst); OpenROAD's, from the same
script, gave sign-off's parasitics exactly. Apart from that,
the pin capacitance above and the open items below, no figure in these notes was taken from the
views.

Release 1.4: ECO 1 handed off
-----------------------------

From release 1.4 on, the database handed off is that of ECO 1 on the 1.0625 GHz grade
(build/eco1/flow/6_final.odb, .def, .gds and .v, made by ``make eco``, and its views in
build/eco1/views), signed off as ``rsb_eco1`` in run signoff-11 (runs/signoff-11.rst). Release
1.3's grade with its spare cells (run signoff-10) is its start and stays signed off as ``rsb``.
ECO 1 adds the register ``QUEUE_ENABLE`` at 0x0108 (core domain, read and write, all ones after
the core reset; doc/interface.rst, Register ring and Packets and admission). Software that never
writes it sees the block of release 1.2: every queue is enabled. A write takes effect for every
packet whose first beat is accepted after the write's OK response; a core reset enables every
queue again, so software writes the register after each core reset.

What the integrator sees change against release 1.3's grade:

* The outline, pins, pin order, memories, cells and their places are those of the grade's release
  1.3 layout with its spare cells; only metal changed (sign-off's frozen check keeps every layer
  below metal, fill included).
* 23 spare flops carry registers of the ECO and take those registers' instance names (for example
  ``u_core_regs.queue_enable[0]$_DFFE_PP_`` for ``spare_g40_sdfhx1_0``; the list is
  build/eco1/flow/eco1_registers.txt and runs/eco-1.rst). A script that names spare cells by
  ``spare_g*`` finds those 23 no more; the remaining spare cells keep their names.
* Scan chains 0 and 7 are longer by the 8 enable bits and by the match and 14 data bits, in the
  order of build/eco1/flow/scan_chains.txt; the chains' ports are unchanged.
* Timing at the ports: the rx ports' registers keep their leaves (no register is clocked through
  an added buffer for timing), and every port group's figure in the views is written from the
  ECO's layout.

The 1.15 GHz grade takes no ECO; its database is release 1.3's (run signoff-9).

Both grades carry spare cells (doc/plan.rst, Spare cells): groups of two scan flops and fourteen
gates, tied low with outputs open, every row site within 25 um of a group. The spare flops hang on
gated clocks of the block and count in its flops behind clock gates; they are on no scan chain
until an ECO uses them. After ECO 1, 1,101 spare cells of the 1.0625 GHz grade are still unused
(119 flops among them).

``make views GRADE=eco1`` writes ECO 1's views into build/eco1/views, with the same files as above,
and ``make views-compare GRADE=eco1`` compares them with the ECO's layout. Up to release 1.6 two
hw_awready model items were over the 2 ps tolerance, traced to the timing-model writer
(runs/views-7.rst); from release 1.7 the models carry the paths that it leaves out (Release 1.7
below).

Release 1.5: the compact derivative
-----------------------------------

Release 1.5 adds a derivative for a smaller slot: the same block at 1.0625 GHz with ECO 1 in its RTL
(``QUEUE_ENABLE`` as in Release 1.4 above), laid out anew in an outline 14% smaller
(doc/plan.rst, Compact outline) and signed off as ``rsb_compact`` in run signoff-12
(runs/signoff-12.rst). Its database is build/compact/flow/6_final.odb with its DEF, GDS and
netlist, made by ``make signoff GRADE=compact`` (or ``make gds GRADE=compact``), and its views are
in build/compact/views with the same files as the released block's. Ports, their directions and
each side's pin order are the released block's; sign-off's frozen check compares them with the
released final layout. The pin positions, the outline and the bumps are new. The figures below
are from ``make integration-pins GRADE=compact`` and ``make integration-ports GRADE=compact`` on
the layout signed off in signoff-12 (the same layout as trial F3, with the parasitics of its
sign-off).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um2)
   * - Die
     - 0, 0
     - 284.256, 179.280
     - 284.256 x 179.280
     - 50,961.4
   * - Core, 648 rows of 5,184 ``asap7sc7p5t`` sites
     - 2.160, 2.160
     - 282.096, 177.120
     - 279.936 x 174.960
     - 48,977.6

Pins, in um along the edge from the die origin (layers as in the released block: M4 and M6 on the
west and east edges, M5 and M7 on the north and south, a bus's bits alternating between the two):

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Edge
     - Interface
     - Pins
     - Along the edge (um)
   * - North, y = 179.280 (M5 245, M7 243)
     - ``clk_core``, ``rst_core_n``
     - 2
     - 203.292, 204.300 (M5)
   * -
     - Doorbell ``db_*``
     - 66
     - 187.600 to 201.036 (``db_data[63:48]`` tied low among them)
   * -
     - Header read ``hdr_*``
     - 282
     - ``hdr_rdata`` 189.328 to 218.896; address, length and handshakes 197.392 to 206.480; the
       unused ``hdr_araddr[4:0]`` at 182.364 to 182.480 and 223.952 to 224.080
   * -
     - Slot credit ``cr_*``
     - 8
     - 196.496 to 201.168
   * -
     - Completion ``cpl_*``
     - 130
     - ``cpl_data[64:0]`` and ``cpl_valid``, ``cpl_ready`` at 218.988 to 223.884; the tied
       ``cpl_data[127:65]`` at 182.556 to 188.112
   * - East, x = 284.256 (M4 335, M6 334)
     - Host write ``hw_*``
     - 669
     - ``hw_wdata`` 59.792 to 105.564, ``hw_wstrb`` 105.680 to 117.328, AW channel 106.576 to
       118.736, B channel 118.812 to 119.532; the unused ``hw_bresp[0]`` at 59.676
   * - South, y = 0 (M5 146, M7 145)
     - Descriptor push ``desc_*``
     - 141
     - 3.180 to 13.020; of the ignored ``desc_data[127:80]``, 20 bits at 24.784 to 26.316
   * -
     - Register ring ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - 132
     - 13.136 to 24.012 (``clk_ring`` 18.780, ``rst_ring_n`` 17.872)
   * -
     - Scan and test
     - 18
     - ``scan_en`` 18.704, ``test_mode`` 18.300, ``scan_out`` 24.144 to 24.684, ``scan_in``
       26.384 to 26.988
   * - West, x = 0 (M4 299, M6 299)
     - Ingress ``rx_*``
     - 598
     - 78.204 to 129.104

Each side's pins stand together where their logic is, so no interface is split across the die as
``hdr_rdata`` and the ring buses are in the released block. The supply pins are the M9 straps: 55
VDD and 55 VSS straps, 1.440 um wide and 5 um apart (VDD from x = 7.128, VSS from 9.628 um). The
grid expects bumps at a 50 um pitch, both arrays centred on the die: 24 VDD bumps at x = 17.128 +
50k (k = 0 to 5) and y = 14.640 + 50k (k = 0 to 3), and 15 VSS bumps at x = 42.128 + 50k (k = 0 to
4) and y = 39.640 + 50k (k = 0 to 2), each with a 16 um landing over the straps of its rail.
Sign-off found a static drop of 1.71% (12.0 mV) on VSS and 1.38% on VDD at the peak load, at a
repair buffer at (126.4, 4.9) um by the south edge.

Clocks and ports (``make integration-ports GRADE=compact``, sign-off's parasitics): the mean clock
arrival at the ``clk_core`` flops is 237.5 ps at SS and 156.1 ps at FF, and at the ``clk_ring``
flops 78.6 and 49.0 ps; the port budgets count from those means, as for the released block. The
worst hold slack at any port is 9.9 ps at FF on ``ring_in_data[62]``; the worst setup slack at a
port is 48.2 ps at SS on ``desc_valid``. The port register skew is within the specification's
bound in every group (sign-off's clocks check).

``make views GRADE=compact`` writes the views into build/compact/views, and ``make views-compare
GRADE=compact`` compares them with the block: every item agrees within the 2 ps tolerance (no
failure, 4 constraint groups without paths).

Release 1.6: staging in 256x256 macros
--------------------------------------

Release 1.6 adds a derivative of the compact block for a chip whose memory compiler offers the
256x256 single-port macro: its 32 KB staging store is four fakeram7_256x256 in place of eight
fakeram_256x128, 10 memories in all (doc/plan.rst, Staging in 256x256 macros), signed off as
``rsb_st256`` in run signoff-13 (runs/signoff-13.rst). Its database is build/st256/flow/6_final.odb
with its DEF, GDS and netlist, made by ``make signoff GRADE=st256`` (or ``make gds GRADE=st256``),
and its views are in build/st256/views with the same files as the other configurations'. Its RTL is
ECO 1's (``QUEUE_ENABLE``), and its ports, their directions and each side's pin order are the
released block's, which sign-off's frozen check compares with the released final layout. The die,
core, rows and bumps are the compact derivative's (Release 1.5 above). The figures below are from
``make integration-pins GRADE=st256`` and ``make integration-ports GRADE=st256`` on the layout of
run signoff-13, with the parasitics of its sign-off.

Memories, in um from the die origin (all pins on the macro's west edge in R0; a mirrored macro
faces east):

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Lower left
     - Orientation
     - BIST number
   * - ``u_staging.u_st0``, bank 0, bytes 0 to 31
     - fakeram7_256x256 (33.25 x 84.0)
     - 44.908, 2.160
     - mirrored, pins east
     - 0
   * - ``u_staging.u_st4``, bank 1, bytes 0 to 31
     - fakeram7_256x256
     - 100.676, 2.160
     - R0, pins west
     - 4
   * - ``u_staging.u_st2``, bank 0, bytes 32 to 63
     - fakeram7_256x256
     - 133.926, 2.160
     - mirrored, pins east
     - 2
   * - ``u_staging.u_st6``, bank 1, bytes 32 to 63
     - fakeram7_256x256
     - 189.694, 2.160
     - R0, pins west
     - 6
   * - ``u_chain_walker.u_desc_ram`` (descriptors)
     - fakeram_256x128 (16.72 x 84.0)
     - 28.188, 2.160
     - R0, pins west
     - 8
   * - ``u_header_buffer.u_hb0`` to ``u_hb3``
     - fakeram7_64x256 (33.25 x 46.8)
     - ``u_hb0`` 2.160, ``u_hb2`` 57.928, ``u_hb1`` 91.178, ``u_hb3`` 146.946; y 130.320
     - hb0 and hb1 mirrored, hb2 and hb3 R0
     - 9 to 12
   * - ``u_scoreboard.u_ctx_ram`` (packet contexts)
     - fakeram7_128x64 (16.72 x 21.6)
     - 265.376, 155.520
     - R0, pins west
     - 13

The BIST numbers follow doc/interface.rst, Memory BIST: each 256x256 memory reports the number of
the lower of the two 256x128 memories whose bits it holds, and 1, 3, 5 and 7 are never reported.
Software that decodes ``BIST_RESULT`` for the released organization reads a staging number as the
same bank and first byte.

Pins. The west, east and south pins stand where the compact derivative has them (Release 1.5
above, the same stretches to the um). The north pins spread over 182.4 to 248.2 um (compact: 182.4
to 224.2 um), in the released order, the core clock at 215.292 um (M5) and its reset at 216.300 um:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - North interface
     - Pins
     - Along the edge (um)
   * - Doorbell ``db_*``
     - 66
     - 190.672 to 212.076 (``db_data[63:48]`` tied low among them)
   * - Header read ``hdr_*``
     - 282
     - ``hdr_rdata`` 193.424 to 200.364 and 205.968 to 239.504; address, length and handshakes
       206.224 to 218.960; the unused ``hdr_araddr`` bits at 182.364 to 182.544 and 247.888 to
       248.144
   * - Slot credit ``cr_*``
     - 8
     - 204.880 to 212.240
   * - Completion ``cpl_*``
     - 130
     - ``cpl_data[64:0]``, ``cpl_valid`` and ``cpl_ready`` at 239.628 to 247.740; the tied
       ``cpl_data[127:65]`` at 182.652 to 191.504

Supply pins and bumps are the compact derivative's (55 VDD and 55 VSS M9 straps, 1.440 um wide,
5 um apart; 24 VDD and 15 VSS bumps at a 50 um pitch). Sign-off found a static drop of 1.77%
(12.4 mV) on VSS and 1.36% on VDD at the peak load, each staging macro counted at 8.0 mW, at
(99.3, 5.9) um by the south edge in the staging channel between ``u_st0`` and ``u_st4``.

Clocks and ports (``make integration-ports GRADE=st256``, our timer on sign-off's parasitics): the
mean clock arrival at the ``clk_core`` flops is 234.3 ps at SS and 153.9 ps at FF, and at the
``clk_ring`` flops 90.2 and 56.0 ps. The worst setup slack at a port is 47.4 ps at SS on
``hw_wready``; the worst hold slack at a port is 16.8 ps at FF on ``cr_slot[5]``. Sign-off's own
timing counts the port budgets from its own mean arrival and read the input ports 3 to 8 ps lower
than our timer in the trials (runs/layout-1.6.rst, Input port hold at sign-off); in signoff-13 no
port is among its ten worst hold paths at FF, the tenth at +20.1 ps, and its port register skew is
17.7 ps at SS (limit 47).

``make views GRADE=st256`` writes the views into build/st256/views, and ``make views-compare
GRADE=st256`` compares them with the block. In release 1.6 every item but three agreed within the
2 ps tolerance; the three were ``hw_awready``'s input setup at SS, 3.19 to 3.26 ps optimistic, for
the cause traced on the 1.15 GHz grade and ECO 1 (runs/signoff-13.rst). From release 1.7 the models
carry those paths and need no margin (Release 1.7 below).

Release 1.7: timing models with every arc
-----------------------------------------

Release 1.7 changes no layout: the final DEFs of ``rsb``, ``rsb_eco1``, ``rsb_fast``,
``rsb_compact`` and ``rsb_st256`` were rebuilt byte for byte after the change (runs/release-1.7.rst).
It changes the timing models of every handed-off database. The timing-model writer leaves out the
block's setup paths through FAx1's CON to SN arc, an arc from one output of the cell to the other,
and up to release 1.6 three model sets were optimistic at ``hw_awready`` by 2.4 to 3.3 ps at the
comparison's conditions (8.7 ps at SS on ``rsb_eco1`` at every table index). ``make views`` now
corrects each written model from the block's own timing (flow/views_arcs.tcl, runs/views-8.rst):
the block is timed with every arc and without those arcs at each index of the model's own tables,
and where the written figure is the block's without them the difference is added. The corrected
Liberty says so in a note after its first line; the writer's model stays in views/written/ with the
report and the index detail.

What the chip sees change in the models, at ``hw_awready``'s setup table for a falling input alone
(every other figure as written):

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - ``rsb_eco1``
     - +8.66 ps at every index
     - +4.92 ps at every index
   * - ``rsb_fast``
     - +2.69 ps at every index
     - +2.41 ps at every index
   * - ``rsb_compact``
     - none
     - none
   * - ``rsb_st256``
     - +3.19 ps at every index
     - none

``make views-compare`` passes on all four with its 2 ps tolerance, and the model read back lies
within 0.01 ps of the block at every index of the tables of the inputs behind such an arc. The
chip needs no margin at ``hw_awready`` for the models' sake; the 3.3 ps asked in release 1.6 is
withdrawn. Two limits stay: the models' output tables are not corrected by this step, which stops if
an output lies behind such an arc (none does in these databases), and only the functional mode has
models.

Open items
----------

* The four-state reset check passes on the signoff-6 layout. ``make checks`` in that run found no
  output unknown after reset on the RTL or on the final netlist, and its scan shift, layout
  targets and power targets passed there too. Each of these checks also failed its bad inputs, as
  it should (the run's check-cases step).
* A Liberty model cannot carry the reset ports' bound into the block. It times a reset pin as a
  check against the clock with the clock tree's latency taken off, so at the top the bound looks
  easier than it is. The top must bound its wire to each reset pin by what the block leaves of
  the core period, measured from the pin with an ideal edge in the functional mode. For
  ``rsb_eco1`` (runs/release-1.8.rst gives the others):

  .. list-table::
     :header-rows: 1

     * - Port
       - Block, worst path from the pin to its synchronizer, SS / FF (ps)
       - Left for the top of 941.2 ps, SS / FF (ps)
     * - ``rst_core_n``
       - 136.9 / 72.2
       - 804.3 / 869.0
     * - ``rst_ring_n``
       - 23.8 / 12.8
       - 917.4 / 928.4

  The models do carry each pin's paths to its domain's ready and valid outputs, and ``make
  views-compare`` finds them within 0.13 ps of the block. In the shift mode the pins drive their
  domains' registers directly, under a bound of 10 ns.
* The written constraints of release 1.1 (``rsb_func.sdc``, ``rsb_shift.sdc``) counted the port
  budgets from one reference register chosen with both corners loaded, which gave the ring inputs
  4.5 ps more setup slack at SS than the project's constraints (runs/views-4.rst). The views now
  carry one file for each mode and corner, written with that corner alone, and ``make
  views-compare`` compares them with the project's constraints port group by port group: on the
  signoff-6 layout all 182 group figures agree (runs/views-5.rst), where the release 1.1 files
  differed by more than 2 ps in 64 of them.

Release 1.8: write data before its address, outputs that fall with a reset
----------------------------------------------------------------------------

Release 1.8 changes the block's behaviour at two interfaces and lays out every database anew
(runs/release-1.8.rst, runs/layout-1.8.rst).

* Host writes. The block no longer waits for ``hw_awready`` before it presents a burst's data, so
  ``hw_wvalid`` may rise before, with or after ``hw_awvalid`` for the same burst, and a slave that
  waits for ``hw_wvalid`` before it raises ``hw_awready`` now works. W beats still follow the AW
  order. Two addresses can wait for their handshake, so a slave that has taken a burst's data
  must accept that burst's address without waiting for further data (doc/interface.rst, Host
  writes).
* Resets. Every ready and valid output of a domain is low from the fall of its reset pin, through
  an AND gate with the pin, in functional and test mode (Resets above). Each reset pin now has
  combinational paths to its domain's ready and valid outputs, bounded with the outputs' budgets,
  and the timing models carry them (Open items). A neighbour that stays out of reset sees these
  outputs fall within the cycle of the fall.

The databases keep every port, its pin and each side's pin order, and the outlines. ECO 1's
database (``rsb_eco1``) is laid out anew from its patched RTL in the released outline instead of
changed in metal on the grade's database, so its cells and wires differ from release 1.7's as the
compact derivatives' do; its pins are the released ones, as the grade's are. No timing model of
release 1.8's layouts needed a correction by flow/views_arcs.tcl, and ``make views-compare``
passes on all four with its 2 ps tolerance.

Release 1.9: every database of release 1.8 signed off
------------------------------------------------------

Release 1.9 changes no database: the four handed off are release 1.8's layouts of ``rsb_eco1``,
``rsb_fast``, ``rsb_compact`` and ``rsb_st256``, each now with a release run (runs/release-1.9.rst).
The 1.15 GHz grade and the 256x256-staging derivative therefore come with both of release 1.8's
mends (Release 1.8 above) and the released pins, in place of release 1.3's and release 1.6's
databases. Their GDS files carry no dates from this release on; the geometry is release 1.8's.

Release 1.10: the same databases, signed off on the corrected bench
-------------------------------------------------------------------

Release 1.10 changes no database, view or port. The four databases of release 1.9 are signed off
again with release runs on a bench whose reference model binds each host write address to the
packet that fits it (runs/release-1.10.rst); the block's behaviour that the bench checks is as
doc/interface.rst states it (Host writes, No buffer).
