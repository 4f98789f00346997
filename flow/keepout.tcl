# Keep-out metal change

source [file join [file dirname [info script]] clock_nets.tcl]

# Read both corners and the routed database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(KEEPOUT_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $env(PLATFORM_DIR)/setRC.tcl
set rules $env(RCX_RULES)
set spef $env(RESULTS_DIR)/keepout.spef
set report $env(REPORTS_DIR)/keepout_nets.rpt
puts "Keep-out change on $env(KEEPOUT_SOURCE)"

# Take the keep-out from its Metal1 routing blockage
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} {
  error "no Metal1 routing blockage of the keep-out in $env(KEEPOUT_SOURCE)"
}
lassign $keepout kx0 ky0 kx1 ky1
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
puts "Keep-out: ([um $kx0], [um $ky0]) to ([um $kx1], [um $ky1])"

# Return 1 when a box shares area with the keep-out
proc in_keepout {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

# Extract the routed wires and time them against the built tree
proc time_layout {} {
  global rules spef env
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
    source $env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
  read_spef $spef
}

# Return the worst slacks and the limit violation counts
proc limits {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
proc limits_line {values} {
  return [format "worst setup %.3f ns, worst hold %.3f ns, %d slew, %d capacitance, %d fanout violations" {*}$values]
}

# Return the detour in dbu that a wire shape needs around the keep-out:
# twice the way to the nearer edge across its direction
proc detour {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  set cx [expr {(max($x0, $kx0) + min($x1, $kx1)) / 2}]
  set cy [expr {(max($y0, $ky0) + min($y1, $ky1)) / 2}]
  set across_x [expr {min($cx - $kx0, $kx1 - $cx)}]
  set across_y [expr {min($cy - $ky0, $ky1 - $cy)}]
  if {$x1 - $x0 > $y1 - $y0} {
    return [expr {2 * max(0, $across_y)}]
  } elseif {$y1 - $y0 > $x1 - $x0} {
    return [expr {2 * max(0, $across_x)}]
  }
  return [expr {2 * max(0, min($across_x, $across_y))}]
}

# Find every net with a wire or via in the keep-out, with the length that
# lies inside and the estimated detour, that of its worst crossing wire
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc crossing_nets {} {
  global block shape_iterator shape kx0 ky0 kx1 ky1
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set inside 0
    set added 0
    set hit 0
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![in_keepout {*}$box]} continue
      set hit 1
      if {![$shape isVia]} {
        lassign $box x0 y0 x1 y1
        incr inside [expr {max(min($x1, $kx1) - max($x0, $kx0), min($y1, $ky1) - max($y0, $ky0))}]
      }
      set added [expr {max($added, [detour {*}$box])}]
    }
    if {$hit} {
      dict set crossing [$net getName] [list $net $inside $added]
    }
  }
  return $crossing
}

# Return the driver and the loads of a net
proc net_ends {net} {
  set driver "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    } else {
      lappend loads "port [$bterm getName]"
    }
  }
  return [list $driver [lsort $loads]]
}

# Return the slow corner's transition, setup slack and capacitance of a net
set slow [sta::find_corner slow]
proc net_timing {name} {
  global slow
  set slew 0.0
  set slack ""
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
    }
  }
  if {$slack eq ""} {
    foreach port [get_ports -quiet -of_objects [get_nets $name]] {
      set slack [get_property $port slack_max]
    }
  }
  set net [sta::find_net $name]
  set total [expr {[$net capacitance $slow max] * 1e15}]
  set wire [expr {[$net wire_capacitance $slow max] * 1e15}]
  return [list $slew $slack $total $wire]
}
proc slack_text {slack} {
  if {$slack eq "" || abs($slack) > 1e6} {
    return "unconstrained"
  }
  return [format %.3f $slack]
}

# List the crossing nets before the change
time_layout
set before [limits]
puts "Before: [limits_line $before]"
set crossing [crossing_nets]
set channel [open $report w]
puts $channel "Nets with a wire or via in the keep-out of $env(KEEPOUT_SOURCE)"
puts $channel "Keep-out ([um $kx0], [um $ky0]) to ([um $kx1], [um $ky1]) um"
puts $channel "Slow corner, extracted wires, functional constraints with the built tree"
puts $channel "The detour is twice the way from the worst crossing wire to the nearer keep-out edge, its capacitance"
puts $channel "that of the net's own wire per um, and the transition is scaled with the net's total capacitance."
puts $channel "[limits_line $before]"
puts $channel ""
set header [format "%-28s %-8s %7s %7s %8s %8s %7s %7s %8s %8s  %s" net kind inside_um detour_um wire_fF total_fF \
  slew_ns est_ns est_fF slack_ns "driver; loads"]
puts $channel $header
set estimates {}
set trunk_nets [clock_trunk_nets $block]
dict for {name entry} $crossing {
  lassign $entry net inside added
  lassign [net_ends $net] driver loads
  lassign [net_timing $name] slew slack total wire
  set length [expr {double([[$net getWire] getLength]) / $dbu}]
  set per_um [expr {$length > 0 ? $wire / $length : 0.0}]
  set added_cap [expr {$per_um * $added / $dbu}]
  set estimate [expr {$total > 0 ? $slew * ($total + $added_cap) / $total : $slew}]
  if {[$net getSigType] ne "CLOCK"} {
    set kind data
  } elseif {$net in $trunk_nets} {
    set kind trunk
  } else {
    set kind clock
  }
  dict set estimates $name [list $kind $slew $estimate $slack $length]
  puts $channel [format "%-28s %-8s %7.1f %7.1f %8.1f %8.1f %7.3f %7.3f %8.1f %8s  %s; %d loads: %s" $name $kind \
    [expr {double($inside) / $dbu}] [expr {double($added) / $dbu}] $wire $total $slew $estimate \
    [expr {$total + $added_cap}] [slack_text $slack] $driver [llength $loads] [join $loads " "]]
}
puts "Keep-out: [dict size $crossing] nets cross it"

# Cut the TopMetal1 straps at the keep-out's south and north edges. Every
# other supply shape must already stay out of it, via stacks included.
# The cut ends keep the layer's spacing from the keep-out, because a strap
# that abuts the new blockage counts as a short to it.
set strap_layer [$tech findLayer TopMetal1]
set strap_gap [$strap_layer getSpacing]
set cut_south [expr {$ky0 - $strap_gap}]
set cut_north [expr {$ky1 + $strap_gap}]
set pieces {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [$via getBoxes] {
          if {[in_keepout [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            error "[$net getName] has a grid via at ([um $x], [um $y]) in the keep-out"
          }
        }
        continue
      }
      if {![in_keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
      if {[$sbox getTechLayer] ne $strap_layer || [$sbox getDX] >= [$sbox getDY]} {
        error "[$net getName] has a [[$sbox getTechLayer] getName] shape in the keep-out that is no vertical strap"
      }
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      set type [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      foreach {from to} [list $y0 $cut_south $cut_north $y1] {
        if {$to > $from} {
          odb::dbSBox_create $swire $strap_layer $x0 $from $x1 $to $type $direction
          lappend pieces [list $net $x0 $from $x1 $to]
        }
      }
      puts "Strap [$net getName] at x [um [expr {($x0 + $x1) / 2}]] cut from y [um $cut_south] to [um $cut_north]"
    }
  }
}

# Split the supply pin shapes in the same way, each strap piece staying a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set split 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {![in_keepout $x0 $y0 $x1 $y1]} {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
        continue
      }
      if {$layer ne $strap_layer || $y0 >= $ky0 || $y1 <= $ky1} {
        error "pin [$bterm getName] has a [$layer getName] shape in the keep-out that is no strap"
      }
      lappend boxes [list $layer $x0 $y0 $x1 $cut_south] [list $layer $x0 $cut_north $x1 $y1]
      incr split
    }
    if {!$split} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
    puts "Pin [$bterm getName]: $split shapes split at the keep-out"
  }
}

# Count the via stacks that join each strap piece to the rails below
foreach piece $pieces {
  lassign $piece net x0 y0 x1 y1
  set stacks 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      lassign [$sbox getViaXY] x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $strap_layer} {
            incr stacks
          }
        }
      }
    }
  }
  puts "Strap piece [$net getName] x [um [expr {($x0 + $x1) / 2}]], y [um $y0] to [um $y1]: $stacks vias to Metal5"
  if {$stacks == 0} {
    error "the [$net getName] strap piece at x [um $x0] joins no rail"
  }
}
puts "Keep-out: straps cut into [llength $pieces] pieces"

# Block the upper routing layers over the keep-out, where a source database
# does not already
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 &&
      [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer_name {Metal4 Metal5 TopMetal1} {
  if {$layer_name ni $blocked} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $kx0 $ky0 $kx1 $ky1
  }
}
puts "Keep-out: routing blockages on Metal4, Metal5 and TopMetal1"

# Take the wires off every crossing net and route it again around the
# keep-out. Each net's first pin is connected anew, so that the incremental
# global route takes the net as changed and gives it new guides.
global_route -start_incremental
set trunks {}
dict for {name entry} $crossing {
  set net [lindex $entry 0]
  odb::dbWire_destroy [$net getWire]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  if {$net in $trunk_nets} {
    lappend trunks $net
  }
}
puts "Keep-out: [dict size $crossing] nets to route again, [llength $trunks] of them clock trunks"

# Hold the trunks to their layers, as the route stage does
if {[llength $trunks] > 0 && [info exists env(TRUNK_LAYERS_TCL)]} {
  source $env(TRUNK_LAYERS_TCL)
}
global_route -end_incremental
detailed_route -output_drc $env(REPORTS_DIR)/keepout_route_drc.rpt -verbose 1

# Time the route and find the crossing nets that come within the slew
# margin of their limit (constraints/pcec_interfaces.sdc: 0.6 ns on data,
# 0.35 ns on clock nets)
time_layout
set routed [limits]
puts "Routed: [limits_line $routed]"
set margin [expr {1.0 - $env(SLEW_MARGIN) / 100.0}]
set weak {}
set routed_slews {}
dict for {name entry} $estimates {
  set kind [lindex $entry 0]
  set limit [expr {$kind eq "data" ? 0.6 : 0.35}]
  set slew [lindex [net_timing $name] 0]
  dict set routed_slews $name $slew
  if {$slew > $limit * $margin} {
    if {$kind ne "data"} {
      error "clock net $name has [format %.3f $slew] ns of transition after the route"
    }
    lappend weak $name
  }
}
puts "Keep-out: [llength $weak] crossing nets within [expr {$env(SLEW_MARGIN)}]% of their slew limit"

# Note the fill cells, so that the changed ones can be listed
proc fill_cells {} {
  global block
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $fill
}
set fill_before [fill_cells]

# Return the fill runs of every row, each as its row's y, orientation, first
# and last x, and fill cells
proc fill_runs {} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[llength $run] && [lindex $run 3] == $x0} {
        lset run 3 $x1
        lset run 4 [concat [lindex $run 4] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $y [$inst getOrient] $x0 $x1 [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

# Buffer each weak net right after its driver, in the nearest fill run that
# holds the buffer. The fill cells under it are removed, and the rest of the
# run is filled again.
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]
set site [[lindex [$block getRows] 0] getSpacing]
set changed {}
if {[llength $weak] > 0} {
  global_route -start_incremental
  set runs [fill_runs]
  set index 0
  foreach name $weak {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net $name has no cell driver to buffer"
    }
    set driver_box [[$driver getInst] getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set dy [$driver_box yMin]
    set width [$buffer_master getWidth]
    set best ""
    set best_distance ""
    for {set r 0} {$r < [llength $runs]} {incr r} {
      lassign [lindex $runs $r] y orient x0 x1 cells
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($dx - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      if {[in_keepout $x $y [expr {$x + $width}] [expr {$y + [$buffer_master getHeight]}]]} continue
      set distance [expr {abs($x + $width / 2 - $dx) + abs($y - $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $r $x $y $orient]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no fill run holds a buffer for $name"
    }
    lassign $best r x y orient
    lassign [lindex $runs $r] run_y run_orient run_x0 run_x1 cells

    # Remove the fill under the buffer, and split the run around it
    set west {}
    set east {}
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMax] <= $x} {
        lappend west $cell
      } elseif {[$box xMin] >= $x + $width} {
        lappend east $cell
      } else {
        odb::dbInst_destroy $cell
      }
    }
    set runs [lreplace $runs $r $r]
    if {[llength $west]} {
      lappend runs [list $run_y $run_orient $run_x0 [[[lindex $west end] getBBox] xMax] $west]
    }
    if {[llength $east]} {
      lappend runs [list $run_y $run_orient [[[lindex $east 0] getBBox] xMin] $run_x1 $east]
    }

    # Put the buffer between the driver and the net's loads
    set buffer [odb::dbInst_create $block $buffer_master keepout_buffer_$index]
    set feed [odb::dbNet_create $block keepout_net_$index]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    $driver disconnect
    $driver connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lappend changed [list [$buffer getName] sg13g2_buf_4 $name [[$driver getInst] getName] $x $y]
    puts [format "Keep-out: %s (sg13g2_buf_4) at (%s, %s) drives %s for %s" [$buffer getName] [um $x] [um $y] \
      $name [[$driver getInst] getName]]
    incr index
  }
  global_route -end_incremental
  detailed_route -output_drc $env(REPORTS_DIR)/keepout_repair_drc.rpt -verbose 1
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement
  time_layout
}

# Nothing of the block may be left in the keep-out
set left [crossing_nets]
if {[dict size $left] > 0} {
  error "[dict size $left] nets still cross the keep-out: [dict keys $left]"
}

# List the crossing nets again with their measured values
set after [limits]
puts "After: [limits_line $after]"
puts $channel ""
puts $channel "After the route around the keep-out"
puts $channel "routed:   [limits_line $routed]"
puts $channel "buffered: [limits_line $after]"
puts $channel ""
puts $channel [format "%-28s %-8s %9s %9s %7s %9s %7s %8s %8s" net kind before_um added_um est_ns routed_ns final_ns total_fF slack_ns]
dict for {name entry} $estimates {
  lassign $entry kind old_slew estimate old_slack old_length
  set net [$block findNet $name]
  set length [expr {double([[$net getWire] getLength]) / $dbu}]
  lassign [net_timing $name] slew slack total wire
  set buffered [expr {$name in $weak ? "buffered" : ""}]
  puts $channel [format "%-28s %-8s %9.1f %9.1f %7.3f %9.3f %7.3f %8.1f %8s  %s" $name $kind $old_length \
    [expr {$length - $old_length}] $estimate [dict get $routed_slews $name] $slew $total [slack_text $slack] $buffered]
}

# List every changed cell: the buffers, and the fill cells removed or added
set fill_after [fill_cells]
puts $channel ""
puts $channel "Changed cells"
foreach entry $changed {
  lassign $entry buffer master name driver x y
  puts $channel [format "added    %-24s %-16s at (%s, %s), drives %s for %s" $buffer $master [um $x] [um $y] $name $driver]
}
dict for {name entry} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $entry} {
    puts $channel [format "removed  %-24s %s" $name [lindex $entry 0]]
  }
}
dict for {name entry} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $entry} {
    puts $channel [format "added    %-24s %s" $name [lindex $entry 0]]
  }
}
puts $channel ""
sta::with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
puts $channel $violators
close $channel
puts "Keep-out report: $report"

# Write the database only when the change broke no limit that the source met
lassign $before setup_before hold_before slews_before caps_before fanouts_before
lassign $after setup_after hold_after slews_after caps_after fanouts_after
set broken {}
if {$setup_after < min(0.0, $setup_before)} {
  lappend broken "setup"
}
if {$hold_after < min(0.0, $hold_before)} {
  lappend broken "hold"
}
if {$slews_after > $slews_before} {
  lappend broken "slew"
}
if {$caps_after > $caps_before} {
  lappend broken "capacitance"
}
if {$fanouts_after > $fanouts_before} {
  lappend broken "fanout"
}
file delete $spef
if {[llength $broken] > 0} {
  write_db $env(RESULTS_DIR)/keepout_unrepaired.odb
  error "the route around the keep-out breaks: [join $broken {, }]"
}
write_db $env(RESULTS_DIR)/6_1_fill.odb
write_sdc $env(RESULTS_DIR)/6_1_fill.sdc
