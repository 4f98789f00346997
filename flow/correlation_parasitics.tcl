# Parasitics of the flow and of sign-off's method

set start_time [clock milliseconds]
if {[catch {read_db $env(DATABASE)} message]} {
  puts "FAIL: $env(DATABASE) cannot be read: $message"
  exit 1
}
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
puts "Routed layout: $env(DATABASE)"

# Extract as the flow's timing and repair stages do
# Those stages read this one file at both corners.
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $env(FLOW_SPEF)
puts "Flow's extraction: $env(FLOW_SPEF)"

# Extract again with sign-off's cut resistances
# The wire settings above give every cut about 2 ohm, a tenth of what
# sign-off's extraction takes. Even so this extractor's capacitances differ
# from sign-off's net by net, so the correlated parasitics come from the DEF
# below, and this file is only compared.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rules
write_spef $env(NOMINAL_SPEF)
puts "Nominal extraction with sign-off's cuts: $env(NOMINAL_SPEF)"

# Write the layout for the sign-off extractor
write_def $env(DEF)
puts "DEF: $env(DEF)"

puts [format "Parasitics written in %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
