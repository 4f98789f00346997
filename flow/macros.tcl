# SRAM placement

source [file join [file dirname [info script]] geometry.tcl]

# Find every SRAM by master and instance name, so that a macro that the
# table misses, or a table entry that matches no macro, stops the flow.
set placed {}
foreach entry $fp::macros {
  lassign $entry pattern master_name x y orient
  set found {}
  foreach inst [$fp::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "$pattern on $master_name matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "Macro %-40s %-32s (%8.2f, %8.2f) %s" [$inst getName] $master_name $x $y $orient]
}
foreach inst [$fp::block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 912 "macro [$inst getName] has no place in the floorplan"
  }
}

# Keep cells 40 um off each macro edge but the pin edge, and off nothing
# where the edge lies on the core boundary.
set core_box [list [fp::dbu $fp::core_x0] [fp::dbu $fp::core_y0] \
  [fp::dbu $fp::core_x1] [fp::dbu $fp::core_y1]]
set halo [fp::dbu $fp::halo]
foreach inst $placed {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set sides [list \
    [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
    [list $x1 $y0 [expr {$x1 + $halo}] $y1]]
  if {$pins_north} {
    lappend sides [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0]
  } else {
    lappend sides [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  foreach side $sides {
    lassign $side bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, [lindex $core_box 0])}]
    set by0 [expr {max($by0, [lindex $core_box 1])}]
    set bx1 [expr {min($bx1, [lindex $core_box 2])}]
    set by1 [expr {min($by1, [lindex $core_box 3])}]
    if {$bx1 > $bx0 && $by1 > $by0} {
      odb::dbBlockage_create $fp::block $bx0 $by0 $bx1 $by1
    }
  }
}
