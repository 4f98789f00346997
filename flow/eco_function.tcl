# Functional ECO on the routed database

source [file join [file dirname [info script]] clock_nets.tcl]

# Read both corners and the routed database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(ECO_SOURCE)
set block [ord::get_db_block]
source $env(PLATFORM_DIR)/setRC.tcl
set rules $env(RCX_RULES)
set spef $env(RESULTS_DIR)/fix.spef
set setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists env(ECO_HOLD_MARGIN)] ? $env(ECO_HOLD_MARGIN) : 0.0}]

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

# Return the count of each kind of violation, against the ECO's margins. A
# slack less than 1 ps under its margin counts as kept, because extraction
# after a reroute moves slacks by that much far from the changed nets.
proc violations {} {
  global setup_margin hold_margin
  set found {}
  dict set found setup [expr {[sta::worst_slack -max] < $setup_margin - 0.001}]
  dict set found hold [expr {[sta::worst_slack -min] < $hold_margin - 0.001}]
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  puts [format "Worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew, %d capacitance, %d fanout violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [dict get $found slew] \
    [dict get $found capacitance] [dict get $found fanout]]
  return $found
}

# Return a net's pins as one sorted list
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Hold the ECO to the slacks of the routed layout where they lie below its
# margins, so that it repairs only what the new logic breaks
time_layout
set setup_margin [expr {min($setup_margin, [sta::worst_slack -max])}]
set hold_margin [expr {min($hold_margin, [sta::worst_slack -min])}]
violations

# Note each cell's master and place, and each net's pins, so that the
# touched nets can be found after a change
proc note_layout {} {
  global block cells nets
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
}

# Legalize with every noted cell locked, so that only new and resized cells
# move
proc legalize {} {
  global block cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or whose cells are new,
# resized or moved, and route them again, then fill the rows
proc reroute {} {
  global block cells nets env
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets touched"
  global_route -end_incremental
  detailed_route -output_drc $env(REPORTS_DIR)/fix_route_drc.rpt -verbose 1
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement
}

remove_fillers
note_layout
global_route -start_incremental

# Copy the new logic in and move the registers' D pins onto it
source $env(ECO_CONE)
puts "ECO: [llength $eco_new_cells] cells added"

# Return 1 when a net reaches an output port through buffers and inverters
# alone
proc reaches_port {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_new_cells $inst] >= 0} continue
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches_port [$pin getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Give the new loads of a register that also drives an output port a buffer
# of their own, so that the port's clock-to-output keeps its load
set db [ord::get_db]
set prefix eco
if {[info exists ::env(ECO_PREFIX)]} {
  set prefix $::env(ECO_PREFIX)
}
set taps 0
set tap_drivers {}
foreach net $eco_boundary_nets {
  if {![reaches_port $net 8]} continue
  set tap [odb::dbNet_create $block ${prefix}_tap_$taps]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${prefix}_tap_buffer_$taps]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $eco_new_cells [$iterm getInst]] >= 0} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  lappend eco_new_cells $buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tap_drivers $buffer [$iterm getInst]
    }
  }
  puts "ECO: [$net getName] feeds an output port, its new loads are buffered"
  incr taps
}

# Remove the logic that fed only the old D pins: a cell goes when none of
# its outputs drives anything, and its inputs are looked at in turn
proc drives_nothing {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set removed {}
set work $eco_old_d_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || ![drives_nothing $net]} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {![drives_nothing $pin_net]} {
        set dead 0
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {!$dead} continue
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      }
    }
  }
  odb::dbInst_destroy $driver
  set work [concat $work $inputs]
}
puts "ECO: [llength $removed] cells removed: [lsort $removed]"

# Place each new cell at the middle of the cells that it connects to, a tap
# buffer beside the register that drives it, and an added register beside
# the register whose clock it takes
foreach inst $eco_new_cells {
  if {[dict exists $eco_beside $inst]} {
    set box [[dict get $eco_beside $inst] getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $tap_drivers $inst]} {
    set box [[dict get $tap_drivers $inst] getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    continue
  }
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
legalize
reroute

# Repair the new logic's nets on the extracted wires, as the ECO stage does
time_layout
set found [violations]
if {[dict get $found slew] || [dict get $found capacitance] || [dict get $found fanout] ||
    [dict get $found setup] || [dict get $found hold]} {
  remove_fillers
  note_layout
  global_route -start_incremental
  repair_design -slew_margin $env(SLEW_MARGIN)
  if {[dict get $found setup]} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $found hold]} {
    repair_timing -hold -hold_margin [expr {max($hold_margin, $env(HOLD_SLACK_MARGIN))}]
  }
  legalize
  reroute
}

# Time the result
time_layout
set left 0
dict for {kind count} [violations] {
  incr left $count
}
if {$left} {
  puts "ECO: violations are left after the functional ECO"
}
write_db $env(RESULTS_DIR)/6_1_fill.odb
write_sdc $env(RESULTS_DIR)/6_1_fill.sdc
file delete $spef
