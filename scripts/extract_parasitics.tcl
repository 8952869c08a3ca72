# Parasitics of a routed layout from the kit's extraction rules, read back through a SPEF

# The technology LEF gives the cuts no resistance, so extraction would count every via as a short.
# Each cut layer takes the kit's own figure from its RC settings (kilohms there, ohms here).
set rc_channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut_layer kilohms]} {
    [[ord::get_db_tech] findLayer $cut_layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_channel

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $extracted_spef
read_spef $extracted_spef
