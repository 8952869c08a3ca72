# Receive scatter buffer constraints for the modes func and shift (SIGNOFF_MODE), in ps and fF

if {![info exists ::env(SIGNOFF_MODE)]} {
  error "rsb.sdc: set SIGNOFF_MODE to func or shift"
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "rsb.sdc: unknown mode $mode"
}

# Speed grade (RSB_GRADE, as a Tcl or an environment variable): "base" for 1.0625 GHz, the
# default, or "fast" for 1.15 GHz. The fast grade keeps each clk_core port budget at the same
# fraction of the period.
if {[info exists ::RSB_GRADE]} {
  set grade $::RSB_GRADE
} elseif {[info exists ::env(RSB_GRADE)] && $::env(RSB_GRADE) ne ""} {
  set grade $::env(RSB_GRADE)
} else {
  set grade base
}
if {$grade eq "base"} {
  set func_period 941.176
  set func_budgets {rx_* 380 desc_* 420 hw_* 470 db_* 500 hdr_* 500 cr_* 500 cpl_* 500}
} elseif {$grade eq "fast"} {
  set func_period 869.565
  set func_budgets {rx_* 351.1 desc_* 388.0 hw_* 434.2 db_* 462.0 hdr_* 462.0 cr_* 462.0 cpl_* 462.0}
} else {
  error "rsb.sdc: unknown speed grade $grade"
}

# Clocks
if {$mode eq "func"} {
  set core_period $func_period
} else {
  set core_period 10000
}
set ring_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  set test_value 0
} else {
  set test_value 1
}
# Functional mode holds scan off and the reset bypass closed, scan shift holds both on
set_case_analysis $test_value [get_ports scan_en]
# The reset synchronizers pass the reset port straight through only under test
set_case_analysis $test_value [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views exist only at the typical corner, so their delays carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

proc ports_in {pattern} {
  get_ports -filter "direction == input" $pattern
}

proc ports_out {pattern} {
  get_ports -filter "direction == output" $pattern
}

if {$mode eq "func"} {
  set core_budgets $func_budgets
  set ring_budget 5000
} else {
  set core_budgets {rx_* 5000 desc_* 5000 hw_* 5000 db_* 5000 hdr_* 5000 cr_* 5000 cpl_* 5000}
  set ring_budget [expr {0.5 * $ring_period}]
}

# Ingress, descriptors, host write and core cluster on clk_core
foreach {pattern budget} $core_budgets {
  set inputs [ports_in $pattern]
  set outputs [ports_out $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$core_outside -max $budget $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
  }
  set_output_delay {*}$core_outside -max $budget $outputs
  set_output_delay {*}$core_outside -min 0 $outputs
}

# Register ring on clk_ring
set_input_delay {*}$ring_outside -max $ring_budget [ports_in ring_*]
set_input_delay {*}$ring_outside -min 0 [ports_in ring_*]
set_output_delay {*}$ring_outside -max $ring_budget [ports_out ring_*]
set_output_delay {*}$ring_outside -min 0 [ports_out ring_*]

# Scan and test ports at half their clock's period in every mode. Chains 0 to 6 run on clk_core
# and chain 7 on clk_ring.
set core_scan_budget [expr {0.5 * $core_period}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set ring_scan_budget [expr {0.5 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# The resets assert asynchronously, at the synchronizers' clears and at the AND gates of their
# domain's ready and valid outputs, and are released through the synchronizers. Each port takes
# the clock of its domain with no delay, so that every input has a clock, and the bounds below
# replace the clocked checks. They ignore clock latency, so the delay counts from the clock edge
# at the port. To the outputs the bound includes the output's budget, so that a fall at or before
# an edge of the clock at the port stops every transfer from the next edge on: one core period
# for rst_core_n, and one ring period for rst_ring_n to ring_out_valid, whose 5 ns budget a core
# period cannot hold.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
# Synthesis gives a bound that ends at an output port a second required time there and misses
# every path into it, so it keeps the clocked checks, which ask the same of these paths within
# the clock latency.
if {![info exists ::env(RSB_STAGE)] || $::env(RSB_STAGE) ne "synthesis"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n] \
    -to [get_ports ring_out_valid]
}
# A reset's fall has no relation to the edge that its input delay names, so it has no hold
# check, and the synchronizers absorb the release.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# Register accesses cross by a four-phase handshake through two-flop synchronizers, with the
# address and data held until the acknowledge. The held words must settle before the
# synchronized request is seen two destination cycles later, so one core period bounds
# every crossing path in both directions, synchronizer inputs included.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
