# Layout settings by stage

set design_top $::env(FLOW_TOP)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Libraries
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Timing: both modes, each at the slow and the fast corner
set timing_modes {func shift}

# Floorplan
# The outline was fixed at RTL freeze (commit 7512c38): 53% starting utilization at 1.6:1 gave
# 5,603 sites by 701 rows. Past 56% at the start the repairs would take the rows beyond what
# legalizes without moving the timing, so a larger netlist stops the floorplan instead.
set core_sites 5603
set core_rows 701
set core_margin 2.16
set die_width 306.882
set die_height 193.590
set utilization 0.53
set max_start_utilization 0.56
set aspect_ratio 1.6

# Rows stay this far from every macro, so cells keep clear of the macro pins
set macro_halo 1.08

# Rows shorter than this beside a macro get no tap, so no channel may leave one
set min_row_width 14.0

# Channel sizing: one register per macro pin, hold buffers on each input,
# and the wires of all pins turning onto the vertical layers above the macros
set channel_register SDFHx1_ASAP7_75t_R
set channel_hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set channel_density 0.6
set channel_wire_pitch 0.048
set channel_wire_layers 3

# The header row starts this far in from the west edge, so the ingress pins keep the whole
# upper west edge and the splitter has room between them and the header macros
set header_west_offset 20.0

# Pins
# The ring clock and reset share the south edge with the ring ports, and the pin placer puts
# them beside the ring node's registers, the only sinks of that small tree. The core clock
# and reset enter at the middle of the north edge (floorplan.tcl).
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set pin_sides {
  left   {rx_*}
  right  {hw_*}
  top    {db_* hdr_* cr_* cpl_*}
  bottom {desc_* ring_* scan_* test_mode clk_ring rst_ring_n}
}
set core_clock_pins {clk_core rst_core_n}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set power_only_layers {M8 M9}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}

# VDD and VSS bumps stand 25 um apart in x and y, an odd multiple of half this pitch, so every
# bump has a strap of its own rail under its centre (the fast grade halves the pitch, below)
set top_strap_width 1.6
set top_strap_pitch 10.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_m9_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps: VDD on a square grid, VSS on the same grid moved half a pitch in x and y
set bump_pitch 50.0
set bump_landing 16.0

# Placement
set place_density 0.62

# Scan enable tree: a strong buffer for each box of flops and gates, then for each box of those
set scan_enable_buffer BUFx12f_ASAP7_75t_R
set scan_enable_leaf_loads 64
set scan_enable_upper_loads 12
set scan_enable_root_loads 12

# Scan ports get the same buffer as the other ports
set scan_port_buffer BUFx3_ASAP7_75t_L

# Clock tree
# Tree buffers and every clock gate are SLVT; the unit gates stand beside the root buffer
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set unit_gate_pattern {^u_[a-z]+_gate\.u_cell$}
set unit_gate_master ICGx4_ASAP7_75t_SL
set memory_gate_master ICGx4_ASAP7_75t_SL
# Memory gates hang this many buffers above their leaf: two halved the hold buffers after the
# tree (3,613 to 1,793), and three put more of them back on the memory inputs
set memory_clock_levels 2
set clock_wire_layer M5
set clock_trunk_layers M5-M7
# Nets above this many sinks form the trunk, which gets double spacing. The router keeps a
# double width on none of the kit's layers and drops the spacing with it (DRT-9973).
set clock_trunk_sinks 256
set clock_trunk_rule {-spacing *2}
set max_insertion_delay 350

# Routing
set routing_adjustment 0.25
# Each threshold has its own implant, so its rows take its own fill
set fill_cells [concat {*}[lmap threshold {R L SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_ $threshold}
}]]

# Repair after the tree
# The placement estimate reads the clock arrivals otherwise than extraction does, so the tree stage
# keeps some hold in hand for the ECO. With 6 ps here in place of 10, the ECO on extracted wires
# had more to mend, and the routed block ended with 1,068 hold buffers against 845.
set setup_margin 10
set hold_margin 10

# Delay cells for input ports that miss hold, each with the hold it adds at FF over the LVT port
# buffer, in ps, at the port nets' few fF. Only ports with this much setup slack at SS take one.
set port_delay_cells {HB2xp67_ASAP7_75t_R 12 HB3xp67_ASAP7_75t_R 20 HB4xp67_ASAP7_75t_R 28}
set port_delay_setup_room 150

# ECO
# Hold margin of the routed repair. The chip times the block flat with its neighbours, where hold
# inside a block reads a few ps worse than alone, and with no margin the routed block kept +2.3 ps.
set eco_hold_margin 6
# Setup slack that the ECO keeps on our extraction: the 2% of the period that the block must keep
# at sign-off. Our extraction read setup 4.8 ps worse than sign-off's on average (plan, Where the
# repair goes), so sign-off then reads at least this much.
set eco_setup_margin 19
# Margin on the slew and load limits when the ECO repairs the scan enable and test mode trees, in
# percent, since our extraction reads those nets a little lighter than sign-off's
set eco_slew_margin 15
# Margin on the slew and load limits of every net in the routed repair, in percent
set eco_limit_margin 0

# Tree buffers stay where the tree builder put them, or (1) move onto the M5 strap pairs
set clock_buffers_on_straps 0

# Spare cells (doc/plan.rst, Spare cells): one group's cell types and numbers, in RVT like the
# control logic that they would extend. Logic at the smallest drive that the control logic uses,
# inverters and buffers stronger, since an ECO's gates lie farther apart than synthesis placed
# them. ASAP7 has no mux cell, so AO22 with an inverter is the 2:1 mux.
set spare_mix {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties 1
# Every row site within this distance of a group's centre, so that it lies within 25 um of the
# group's nearest cell once the cells are legal
set spare_reach_design 23.5
# Spare cells as a share of the cells placed at global placement, which grow by about a tenth
# through the tree and the repairs: about 1.5% of the final count
set spare_share 0.017
# Groups placed by logic density beyond those that reach needs
set spare_density_groups 8
set spare_bin_um 5.0
# A functional ECO takes a spare of a gate's type within this distance of the point that
# balances the gate's connections, and otherwise builds the gate from two-input gates there
set eco_reach_um 40.0

# Speed grade
# RSB_GRADE selects the grade as in constraints/rsb.sdc. The 1.0625 GHz grade ("base") keeps the
# settings above, with which release 1.1 was built; the 1.15 GHz grade ("fast") changes these.
set speed_grade [expr {[info exists ::env(RSB_GRADE)] && $::env(RSB_GRADE) ne "" ? $::env(RSB_GRADE) : "base"}]
if {$speed_grade ni {base fast}} {
  error "settings: unknown speed grade $speed_grade"
}
if {$speed_grade eq "fast"} {
  # The grade's first layout left one detoured two-pin net 15% over its slew limit in sign-off
  # (0.367 ns against 0.32), which our extraction had read within the limit
  set eco_limit_margin 15
  # At the grade's power the release 1.1 grid dropped 2.50% on VSS (limit 2.4%), at a tree buffer
  # 21 um below the nearest VSS bump row. M8 and M9 straps at half the pitch put three straps of
  # each rail under every bump's landing instead of one, and halve the distance between straps
  # of a rail: the drop fell to 1.54%. The landings no longer centre on a strap of their own rail,
  # which flow/power_sources.tcl does not need.
  set top_strap_pitch 5.0
  # Straps of 1 um and wider need 1 um between them on M8 and M9 (the technology LEF's spacing
  # table): 1.6 um straps at 2.5 um left 0.9 um and 192 router markers, so they narrow to 1.44 um
  set top_strap_width 1.44
  # With that grid the tree buffers still read up to 9.8 mV, against 1.6 mV for the average cell,
  # from their own current on the rails: over a strap pair they read at most 6.8 mV
  set clock_buffers_on_straps 1
}

# Outline
# RSB_OUTLINE selects the outline. "released" keeps the settings above. "compact" is the derivative
# in the smaller outline of doc/plan.rst, Compact outline: 62% starting utilization of the frozen
# RTL's first synthesis at 1.6:1, its macros and pins placed from the data flow
# (flow/floorplan_compact.tcl), and the grid at the power density that the smaller area gives.
set floorplan_style released
set outline [expr {[info exists ::env(RSB_OUTLINE)] && $::env(RSB_OUTLINE) ne "" ? $::env(RSB_OUTLINE) : "released"}]
if {$outline ni {released compact st256}} {
  error "settings: unknown outline $outline"
}
# "st256" is the compact outline with the staging store in four 256x256 macros: the settings of
# "compact", then those below it that the macros change
if {$outline in {compact st256}} {
  set floorplan_style compact
  # 5,184 sites by 648 rows: a core of 279.936 x 174.960 um, 48,978 um2, and a die of
  # 284.256 x 179.280 um, 50,961 um2
  set core_sites 5184
  set core_rows 648
  set die_width 284.256
  set die_height 179.280
  set utilization 0.62
  # The patched synthesis fills 0.615 of this core; the same margin over the start as the
  # released outline keeps
  set max_start_utilization 0.65

  # South row, west to east: a logic strip for the chain walker, ring node, core registers and
  # BIST with the south pins under it, the descriptor macro with its pins facing that strip, then
  # the staging pairs, which leave the south-east corner to the write data path
  set compact_south_west_strip 26.0
  # Macros facing one channel hold the same bits: the staging macros u_stK and u_stK+4 hold the
  # same 16 bytes of even and odd beats, so each channel takes one 128-bit slice of the write data
  # and gives one slice of the read data through its bank select, and nothing crosses between
  # channels; the header macros u_hb0 and u_hb2 take bytes 0 to 31 of a header beat, u_hb1 and
  # u_hb3 bytes 32 to 63. Indices into the macros sorted by name, west to east, in facing pairs.
  set compact_staging_order {0 4 1 5 2 6 3 7}
  set compact_header_order {0 2 1 3}
  # A staging channel is at least this wide (um), besides its width from the macros' pins
  set compact_staging_channel_min 0.0
  # North row: the header pairs from the west corner, then the north pins; the context macro stands
  # in the north-east corner with its pins facing west, so that the scoreboard, which reads it, can
  # spread between it and the completion pins (with the macro right after the pins, that corner
  # stayed empty and the scoreboard crowded under the pins)
  set compact_north_pin_span 44.0
  set compact_context_east 1
  # Pins of each side keep the released order, read from the released outline's floorplan
  set compact_pin_order_def build/flow/floorplan.def
  # East pins centre on this height above the core's bottom, the middle of the east edge: the host
  # write data at their south end by the write data path's corner, the write responses at their
  # north end toward the scoreboard
  set compact_east_pin_centre 87.5

  # Power density about 16% above the released outline's (doc/plan.rst, Compact outline): M8 and
  # M9 straps at half the pitch, narrowed for the wide-metal spacing, and tree buffers on the M5
  # strap pairs, as the 1.15 GHz grade has them
  set top_strap_pitch 5.0
  set top_strap_width 1.44
  set clock_buffers_on_straps 1
}
if {$outline eq "st256"} {
  # Staging in 256x256 macros (doc/plan.rst, Staging in 256x256 macros). Sorted by name the
  # macros are u_st0 and u_st2 (bank 0) and u_st4 and u_st6 (bank 1); u_st0 faces u_st4 (bytes 0
  # to 31 of even and odd beats) and u_st2 faces u_st6 (bytes 32 to 63), so each channel takes
  # one 256-bit slice of the write data and gives one of the read data through its bank select
  set compact_staging_order {0 2 1 3}
  # Each staging channel carries twice the data nets of a compact one (two 256x256 macros of 523
  # pins face it): it takes the width of the header channels, whose macros have as many pins and
  # route, over the 18.9 um that the pins' wires alone ask for
  set compact_staging_channel_min 22.5
  # The north pins spread from the header row to the context macro's channel, so that the
  # scoreboard spreads under them into the north-east corner
  set compact_north_pin_span 68.0
  # Hold targets of the tree stage from the estimate against the routed extraction, by path class
  # (make hold-classes, runs/layout-1.6.rst). On F3's databases, for 90% of each class to read the
  # routed repair's 6 ps, flops needed 6.6 ps on the estimate, scan inputs 6.3, memory inputs 8.0
  # and input ports 14.8 (12.7 and 20.8 for the last two once the estimate's report reached 60 ps);
  # on this outline's first layout (F1, tree stage at 8 ps) flops 6.6, scan 6.4, output ports 7.7,
  # input ports 15.6 and memory inputs 16.8, whose address pins lost 12 to 22 ps to routing and
  # took 291 routed hold buffers. The stage repairs to 8 ps and memory inputs to 17 ps.
  set hold_margin 8
  set memory_hold_margin 17
  # Input ports: their delay cells replace the port buffer and add no cell. Sign-off read input
  # ports 3 to 8 ps under our extraction at FF, since it counts the port budgets from its own mean
  # clock arrival (F1b: rx_tuser[14] into u_splitter.spare_beat[14] +3.8 ps, our extraction +7.4
  # ps, our timer on sign-off's parasitics +6.6 ps; F1e: rx_tdata[299] +4.7 ps), against the
  # +6 ps that the derivative keeps. So the delay cells aim 10 ps above the class's 16 ps, ports
  # with 100 ps of setup slack (rx_tuser[14] had 109.6 ps, under the released 150) take one, and
  # the ports are looked at again after the setup repair, which sped rx_tuser[14]'s path up below
  # its target. A routed repair to 10 ps instead (F1c) had added 336 hold buffers for 11 endpoints.
  set port_hold_margin 26
  set port_delay_setup_room 100
  set port_delay_after_setup 1
}
