# Nominal parasitics as sign-off extracts them

set start_time [clock milliseconds]
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(SRAM_LEF)] {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  puts "FAIL: $env(DEF) cannot be read: $message"
  exit 1
}

# Set sign-off's cut resistances and extract with the kit's rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF)

puts [format "Nominal parasitics: %s in %.1f s" $env(SPEF) [expr {([clock milliseconds] - $start_time) / 1000.0}]]
