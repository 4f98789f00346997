# Layout picture

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEF) {
  read_lef $lef
}
read_def $env(DEF)

save_image -resolution 2.6 $env(PICTURE)
puts "Picture: $env(PICTURE)"
