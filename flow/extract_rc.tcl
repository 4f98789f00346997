# Extraction as sign-off makes it

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(DEF)

# Give the cuts sign-off's resistances
# The technology LEF leaves them at about 2 ohm, a tenth of the kit's.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract at nominal and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(SPEF)
