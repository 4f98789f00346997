# Clock trunk report

# Rule for the nets from the clock root to the last buffer level
set trunk_layers {Metal4 Metal5}
set width_factor 2
set spacing_factor 2

# The router tapers a trunk to the default width, and may leave the trunk
# layers, on its way into a cell pin. Such a segment must be short and end
# near a pin of the net.
set pin_access_limit 3.0

set failures {}

# Record a net off the rule and go on with the others
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the layout
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEF) {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  puts "FAIL: $env(DEF) cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_nets.tcl]
puts "Layout: $env(DEF)"

# Required width and spacing on each trunk layer
set required {}
set widest_spacing 0
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  set width [expr {$width_factor * [$layer getWidth]}]
  set spacing [expr {$spacing_factor * [$layer getSpacing]}]
  dict set required $name [list $width $spacing]
  set widest_spacing [expr {max($widest_spacing, $spacing)}]
  puts [format "Rule on %s: width %.3f um, spacing %.3f um" $name \
    [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}]]
}

# Return the boxes of a via on the trunk layers, placed at x y
proc via_boxes {via x y} {
  global trunk_layers
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Return the shapes of a routed net: segments as {segment layer x0 y0 x1 y1},
# patches as {patch ...} and via metal on the trunk layers as {via ...}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via $x $y] {
        lappend shapes [list via {*}$box]
      }
    } else {
      set kind [expr {[$iterator isPatch] ? "patch" : "segment"}]
      lappend shapes [list $kind [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Return whether a segment is a short way into one of the net's pins
proc pin_access {net x0 y0 x1 y1} {
  global pin_access_limit dbu
  set limit [expr {$pin_access_limit * $dbu}]
  if {max($x1 - $x0, $y1 - $y0) > $limit} {
    return 0
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if {[box_distance [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x0 $y0 $x1 $y1] <= $limit} {
      return 1
    }
  }
  return 0
}

# Return the distance between two boxes, 0 where they touch or overlap
proc box_distance {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  set dx [expr {max(0, $b_x0 - $a_x1, $a_x0 - $b_x1)}]
  set dy [expr {max(0, $b_y0 - $a_y1, $a_y0 - $b_y1)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Collect the trunk nets' shapes, and file the trunk-layer ones in bins
set bin_size [expr {20 * $dbu}]
set bins {}
set summary {}
set trunks [clock_trunk_nets $block]
if {[llength $trunks] == 0} {
  fail "no clock trunk nets in $env(DEF)"
}
foreach net $trunks {
  set name [$net getName]
  set lengths {}
  set vias 0
  set narrowest {}
  set stray 0
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fail "$name has no non-default rule"
    set rule_name "--"
  } else {
    set rule_name [$rule getName]
    foreach layer_name $trunk_layers {
      lassign [dict get $required $layer_name] width spacing
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule eq "NULL"} {
        fail "$name: rule $rule_name has no $layer_name entry"
      } elseif {[$layer_rule getWidth] < $width || [$layer_rule getSpacing] < $spacing} {
        fail [format "%s: rule %s on %s is %.3f um wide at %.3f um spacing" $name $rule_name $layer_name \
          [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}]]
      }
    }
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    fail "$name is not routed"
  }
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      incr vias
    } elseif {$kind eq "segment"} {
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      dict incr lengths $layer $length
      # A piece shorter than the rule's width is a joint between two vias
      set joint [expr {$length - $width < $width_factor * [[$tech findLayer $layer] getWidth]}]
      set tapered [expr {$joint || [pin_access $net $x0 $y0 $x1 $y1]}]
      if {$layer in $trunk_layers && !$tapered} {
        if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
          dict set narrowest $layer $width
        }
        if {$width < [lindex [dict get $required $layer] 0]} {
          fail [format "%s: %.2f um of %s at (%.2f, %.2f) is %.3f um wide" $name \
            [expr {double($length) / $dbu}] $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($width) / $dbu}]]
        }
      } elseif {$layer ni $trunk_layers && !$tapered} {
        incr stray
        fail [format "%s: %.2f um of %s at (%.2f, %.2f), off the trunk layers" $name \
          [expr {double($length) / $dbu}] $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      }
    }
    if {$kind ne "segment" || $layer ni $trunk_layers} continue
    if {min($x1 - $x0, $y1 - $y0) < [lindex [dict get $required $layer] 0]} continue
    set margin [lindex [dict get $required $layer] 1]
    for {set bx [expr {($x0 - $margin) / $bin_size}]} {$bx <= ($x1 + $margin) / $bin_size} {incr bx} {
      for {set by [expr {($y0 - $margin) / $bin_size}]} {$by <= ($y1 + $margin) / $bin_size} {incr by} {
        dict lappend bins "$layer $bx $by" [list $name $x0 $y0 $x1 $y1]
      }
    }
  }
  dict set summary $name [list $rule_name $lengths $vias $narrowest]
}
puts "Trunk nets: [llength $trunks]"

# Measure each trunk shape's distance to the nearest metal of another net
set closest {}
set measured 0
proc measure {owner layer x0 y0 x1 y1} {
  global bins bin_size widest_spacing closest required measured
  incr measured
  set margin $widest_spacing
  for {set bx [expr {($x0 - $margin) / $bin_size}]} {$bx <= ($x1 + $margin) / $bin_size} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin_size}]} {$by <= ($y1 + $margin) / $bin_size} {incr by} {
      if {![dict exists $bins "$layer $bx $by"]} continue
      foreach entry [dict get $bins "$layer $bx $by"] {
        lassign $entry name a_x0 a_y0 a_x1 a_y1
        if {$name eq $owner} continue
        set distance [box_distance $a_x0 $a_y0 $a_x1 $a_y1 $x0 $y0 $x1 $y1]
        if {$distance >= [lindex [dict get $required $layer] 1]} continue
        set key "$name $layer"
        if {![dict exists $closest $key] || $distance < [lindex [dict get $closest $key] 0]} {
          dict set closest $key [list $distance $owner [expr {$a_x0}] [expr {$a_y0}]]
        }
      }
    }
  }
}

# Signal and clock wires of every net that comes near a trunk
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  set near 0
  foreach layer $trunk_layers {
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size && !$near} {incr bx} {
      for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
        if {[dict exists $bins "$layer $bx $by"]} {
          set near 1
          break
        }
      }
    }
  }
  if {!$near} continue
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$layer in $trunk_layers} {
      measure [$net getName] $layer $x0 $y0 $x1 $y1
    }
  }
}

# Supply straps and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [via_boxes $via $x $y] {
          measure [$net getName] {*}$box
        }
      } elseif {[[$sbox getTechLayer] getName] in $trunk_layers} {
        measure [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Pins and obstructions of the macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  set boxes {}
  foreach obstruction [$master getObstructions] {
    lappend boxes $obstruction
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    measure [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

puts "Spacing: $measured shapes of other nets and macros measured near the trunks"

# Report every trunk net against the rule
dict for {key found} $closest {
  lassign $key name layer
  lassign $found distance other x y
  fail [format "%s: %s at (%.2f, %.2f) is %.3f um from %s" $name $layer \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}] $other]
}
set channel [open $env(REPORT) w]
puts $channel "Clock trunk nets of [file tail $env(DEF)]"
puts $channel ""
dict for {name layer_rule} $required {
  lassign $layer_rule width spacing
  puts $channel [format "Rule on %s: width %.3f um, spacing %.3f um" $name \
    [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}]]
}
puts $channel [format "Narrow wire, and wire off %s, only on the way into a cell pin: %.1f um at most, ending %.1f um or less from the pin" \
  [join $trunk_layers " and "] $pin_access_limit $pin_access_limit]
puts $channel "Spacing is measured from every trunk wire of the rule's width to the metal of other nets"
puts $channel ""
set heading [format "%-32s %-12s %10s %10s %10s %6s %9s %9s %9s  %s" net rule \
  "Metal4 um" "Metal5 um" "other um" vias "width M4" "width M5" spacing result]
puts $channel $heading
puts $channel [string repeat - [string length $heading]]
set off_rule 0
dict for {name entry} $summary {
  lassign $entry rule_name lengths vias narrowest
  set other 0
  dict for {layer length} $lengths {
    if {$layer ni $trunk_layers} {
      incr other $length
    }
  }
  set widths {}
  foreach layer $trunk_layers {
    lappend widths [expr {[dict exists $narrowest $layer] ? [format %.3f [expr {double([dict get $narrowest $layer]) / $dbu}]] : "--"}]
  }
  set spacing "ok"
  foreach layer $trunk_layers {
    if {[dict exists $closest "$name $layer"]} {
      set spacing [format %.3f [expr {[lindex [dict get $closest "$name $layer"] 0] / $dbu}]]
    }
  }
  set result "on rule"
  foreach message $failures {
    if {[string match "$name:*" $message] || [string match "$name *" $message]} {
      set result "OFF RULE"
    }
  }
  if {$result ne "on rule"} {
    incr off_rule
  }
  set metal4 [expr {[dict exists $lengths Metal4] ? [dict get $lengths Metal4] : 0}]
  set metal5 [expr {[dict exists $lengths Metal5] ? [dict get $lengths Metal5] : 0}]
  puts $channel [format "%-32s %-12s %10.1f %10.1f %10.1f %6d %9s %9s %9s  %s" $name $rule_name \
    [expr {double($metal4) / $dbu}] [expr {double($metal5) / $dbu}] [expr {double($other) / $dbu}] \
    $vias {*}$widths $spacing $result]
}
puts $channel ""
puts $channel "[dict size $summary] trunk nets, $off_rule off rule"
close $channel
puts "Report: $env(REPORT)"

if {[llength $failures] > 0} {
  puts "Clock trunk check: $off_rule of [dict size $summary] nets off rule, [llength $failures] findings"
  exit 1
}
puts "Clock trunk check: all [dict size $summary] nets on rule"
