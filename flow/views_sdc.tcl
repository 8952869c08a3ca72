# Constraints of one mode at one corner as they stand on the final layout, for the top and for the
# timing models

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set view_mode $::env(SIGNOFF_MODE)
set corner $::env(VIEWS_CORNER)

# The first Liberty file sets the units, so the cells come before the macros
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $views_dir/$design_top.odb

# The parasitics go in ahead of the constraints, so that the port budgets count from the mean
# clock arrival of the routed tree at this corner alone. With both corners loaded the reference
# register is the one nearest the mean at both, which can sit ps off the mean of either.
read_spef $views_dir/${design_top}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set written_sdc $views_dir/${design_top}_${view_mode}_${corner}_written.sdc
write_sdc $written_sdc

# The writer names the corner's library in every set_driving_cell, so the file names the cell
# alone and any session can read it. The timing models are written without port drivers, so
# that no driver's delay can count into their arcs.
set channel [open $written_sdc]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $written_sdc

set title "# Constraints of $design_top in mode $view_mode at $corner, written from the final layout by flow/views_sdc.tcl"
set mode_lines [list $title]
set model_lines [list "$title, without port drivers for the timing models"]
set drivers 0
set references {}
foreach line $lines {
  if {[string match "# libraries:*" $line]} continue
  if {[string match "set_driving_cell *" $line]} {
    regsub {\s-library\s+\S+} $line {} line
    lappend mode_lines $line
    incr drivers
    continue
  }
  if {[regexp {\-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $line -> pin]} {
    dict set references $pin 1
  }
  lappend mode_lines $line
  lappend model_lines $line
}

# Neither file may lean on the sign-off installation's helper
foreach line $mode_lines {
  if {[regexp {^\s*source\s} $line] || [string first $::env(SIGNOFF_SDC_DIR) $line] >= 0} {
    error "views: the written constraints still refer to the sign-off installation: $line"
  }
}
if {!$drivers} {
  error "views: the written constraints set no port drivers"
}
if {![dict size $references]} {
  error "views: the written constraints count no port budget from a reference register"
}

foreach {name file_lines} [list ${view_mode}_$corner $mode_lines ${view_mode}_${corner}_model $model_lines] {
  set channel [open $views_dir/${design_top}_$name.sdc w]
  puts $channel [join $file_lines "\n"]
  close $channel
}
puts "views: $design_top $view_mode constraints at $corner with $drivers port drivers, and without for the models"
puts "views: reference registers at $corner: [join [dict keys $references] {, }]"
