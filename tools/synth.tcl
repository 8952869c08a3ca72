# Synthesis of the block at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells first, since the first library sets the units (ps, fF).
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH in layout, which is also the
# only source of scan flops. Flops, latches and clock gates stay LVT or RVT. The small xp cells
# stay out as in the kit's own flow, to ease routing.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Leaf clock gates beside the unit gates that the source instantiates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Constraints of the functional mode, as synthesis reads them
set ::env(SIGNOFF_MODE) func
set ::env(RSB_STAGE) synthesis
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
