# Keep-out and scan flops

source [file join [file dirname [info script]] geometry.tcl]

# Block cells and the lower three metals in the keep-out. Metal4 and above
# stay free, so the rotator's wires and the grid can cross it.
set keepout [list [fp::dbu $fp::keepout_x0] [fp::dbu $fp::keepout_y0] \
  [fp::dbu $fp::keepout_x1] [fp::dbu $fp::keepout_y1]]
set blockage [odb::dbBlockage_create $fp::block {*}$keepout]
puts "Keep-out ([format %.2f $fp::keepout_x0], [format %.2f $fp::keepout_y0])\
  to ([format %.2f $fp::keepout_x1], [format %.2f $fp::keepout_y1])"
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3} {
  odb::dbObstruction_create $fp::block [$tech findLayer $layer_name] {*}$keepout
}

# Swap the flops for scan flops while no grid is built
source [file join [file dirname [info script]] scan_swap.tcl]
