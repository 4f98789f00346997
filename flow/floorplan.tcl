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

# Keep the received-sample and replica input registers beside their pins.
# Placed by timing alone they sat up to 1.4 mm away, where the 3.9 ns input
# budget still closed, but the slow view's setup of rx_valid rose from 0.006
# to 0.80 ns and that of rep_valid from 0.43 to 0.67 ns.
proc input_region {name pattern x0 y0 x1 y1} {
  set region [odb::dbRegion_create $fp::block $name]
  odb::dbBox_create $region [fp::dbu $x0] [fp::dbu $y0] [fp::dbu $x1] [fp::dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$fp::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Region %s: %d cells in (%.2f, %.2f) to (%.2f, %.2f)" $name $count $x0 $y0 $x1 $y1]
}
input_region rx_input u_rx_in.* $fp::core_x0 $fp::middle_y0 [expr {$fp::core_x0 + 150}] $fp::middle_y1
input_region rep_input u_rep_in.* $fp::east_x [expr {$fp::core_y1 - 150}] [expr {$fp::east_x + 300}] $fp::core_y1

# Swap the flops for scan flops while no grid is built
source [file join [file dirname [info script]] scan_swap.tcl]
