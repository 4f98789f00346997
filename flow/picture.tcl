# Layout picture

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEF) {
  read_lef $lef
}
read_def $env(DEF)

# Draw at 2.6 um a pixel unless the caller asks for another scale
set resolution 2.6
if {[info exists env(PICTURE_RESOLUTION)]} {
  set resolution $env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $env(PICTURE)
puts "Picture: $env(PICTURE)"
