# Timing of a saved stage in one mode at the slow corner, with its worst paths by unit

set stage $::env(FLOW_STAGE)
set mode $::env(SIGNOFF_MODE)
set load_db $::env(FLOW_DIR)/$stage.odb
source flow/load.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $flow_dir/${stage}_$mode.rpt
set channel [open $report w]
puts $channel "$stage, mode $mode, slow corner, estimated wires"
proc in_ps {seconds} { sta::time_sta_ui $seconds }
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold WNS %.1f ps, TNS %.1f ps (ideal clocks)" [in_ps [sta::worst_slack_cmd min]] [in_ps [sta::total_negative_slack_cmd min]]]

# Endpoints within a tenth of the core period of failing, by unit, the unit being the
# first level of the instance path
set period [get_property [get_clocks clk_core] period]
set margin [expr {0.1 * $period}]
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]]} {
    return "ports"
  }
  return "top"
}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set end_pin [$path pin]
  set key "[unit_of $start_pin] -> [unit_of $end_pin]"
  set slack [in_ps [$path_end slack]]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  lassign [dict get $units $key] count worst start end
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
  }
  dict set units $key [list [incr count] $worst $start $end]
}
puts $channel [format "\nSetup endpoints with under %.1f ps of slack, by start and end unit" $margin]
puts $channel [format "%-40s %8s %10s  %s" "units" "count" "worst ps" "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $value count worst start end
  puts $channel [format "%-40s %8d %10.1f  %s -> %s" $key $count $worst $start $end]
}
close $channel

report_checks -path_delay max -group_path_count 10 -format full -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
