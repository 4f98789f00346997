# Clock tree completion and timing repair

set block [ord::get_db_block]

# Return the distance in microns between two points in database units
proc distance_um {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / $dbu}]
}

# Return the centre of an instance terminal
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the leaf nets of the register tree and their clocks
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  dict set leaf_nets [$net getName] [get_full_name [lindex $clocks 0]]
}

# Return the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the registers that a net reaches through buffers and inverters,
# towards its loads or towards its driver
proc register_neighbours {net downstream {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$downstream ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [expr {$downstream ? [output_net_of $inst] : [[$inst findITerm A] getNet]}]
      if {$next ne "NULL"} {
        lappend found {*}[register_neighbours $next $downstream [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Return the net on the output of a buffer or inverter
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the first clock gate above a net, or "" for none
proc clock_gate_above {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[[$driver getInst] getMaster] findMTerm GATE] ne "NULL"} {
      return [$driver getInst]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the name of a clock gate, or "" for none
proc gate_name {gate} {
  if {$gate eq ""} {
    return ""
  }
  return [$gate getName]
}

# Group the SRAM clock pins by SRAM, with the gate that clocks each
set fanout_limit 8
set sram_reach 150.0
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock net_name
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
  dict set sram_clocks [[$iterm getInst] getName] $clock
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "clock net $net_name of [[$iterm getInst] getName] is gone after the tree"
  }
  dict set sram_gates [[$iterm getInst] getName] [gate_name [clock_gate_above $net]]
}

# Give each SRAM a leaf buffer of its own beside its pins, a copy of the
# leaf buffer of the nearest registers that take its read data or drive its
# inputs (within 150 um, else of the nearest leaf), fed from the same parent
# net. The SRAM is then clocked at the level of those flops, and the leaves
# keep their fanout. Where those registers sit behind a clock gate that the
# SRAM's own clock does not pass, a second copy beside that gate feeds the
# buffer from the gate's clock input, so that the SRAM runs free of the gate
# about one stage ahead of them. Without it the accumulators, whose registers
# are all gated, took a free leaf 270 to 650 um away, were clocked late and
# needed two delay cells on most inputs. An SRAM never hangs below a gate that
# its own clock does not pass, since its reads and writes would then stop
# with that gate.
set index 0
dict for {sram_name iterms} $sram_pins {
  set sram [$block findInst $sram_name]
  set clock [dict get $sram_clocks $sram_name]
  set sram_gate [dict get $sram_gates $sram_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  # Leaves of the registers that take the SRAM's read data or drive its
  # inputs, through the buffers and inverters of placement repair
  set own {}
  foreach data_iterm [$sram getITerms] {
    set net [$data_iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach flop [register_neighbours $net [$data_iterm isOutputSignal]] {
      set flop_clock [$flop findITerm CLK]
      if {$flop_clock ne "NULL" && [$flop_clock getNet] ne "NULL"} {
        dict set own [[$flop_clock getNet] getName] 1
      }
    }
  }

  # Pick the nearest leaf whose parent net has room for one more buffer
  set best ""
  foreach pass {own any} {
    set best_distance 1e9
    dict for {name leaf_clock} $leaf_nets {
      if {$leaf_clock ne $clock} continue
      if {$pass eq "own" && ![dict exists $own $name]} continue
      set leaf [$block findNet $name]
      set driver [net_driver $leaf]
      if {$driver eq ""} continue
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set feed [$input getNet]
      set source [$driver getInst]
      set gated 0
      if {[gate_name [clock_gate_above $leaf]] ne $sram_gate} {
        set gated 1
        if {$pass ne "own"} continue
        set source [clock_gate_above $leaf]
        if {$source eq ""} continue
        set feed [[$source findITerm CLK] getNet]
        # climb past gates inside the SRAM's own clock, up to that clock
        while {[gate_name [clock_gate_above $feed]] ne $sram_gate} {
          set source [clock_gate_above $feed]
          if {$source eq ""} break
          set feed [[$source findITerm CLK] getNet]
        }
        if {$source eq ""} continue
      }
      if {[llength [$feed getITerms]] > $fanout_limit} continue
      lassign [$source getLocation] driver_x driver_y
      set distance [distance_um $x $y $driver_x $driver_y]
      if {$pass eq "own" && $distance > $sram_reach} continue
      if {$distance < $best_distance} {
        set best $driver
        set best_feed $feed
        set best_source $source
        set best_gated $gated
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 931 "no leaf of the clock tree can feed $sram_name"
  }

  # Copy the leaf buffer beside the gate and beside the SRAM's pins
  set leaf_buffer [$best getInst]
  if {$best_gated} {
    set stage [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_${index}_gate"]
    set stage_net [odb::dbNet_create $block "sram_clock_${index}_gate"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $best_feed
    [$stage findITerm X] connect $stage_net
    lassign [$best_source getLocation] gate_x gate_y
    $stage setLocation $gate_x $gate_y
    $stage setPlacementStatus PLACED
    set best_feed $stage_net
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best_feed
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s: %s beside its pins, a copy of %s (%s, %.0f um), fed from %s" $sram_name \
    [$buffer getName] [$leaf_buffer getName] $pass $best_distance [$best_feed getName]]
  incr index
}
global_connect

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the earlier clock at its root to the mean arrival of the later one.
# Scan shift runs both clocks from one tester clock and times every path
# between them, the functional crossings too, whose hold would otherwise
# need delay cells on each bit.
set corner [lindex $::env(CORNERS) 0]
set balance_buffer sg13g2_buf_8
set balance_tolerance 0.1
set balance_limit 20
set means {}
foreach clock [all_clocks] {
  dict set means [get_full_name $clock] [mean_clock_arrival $clock $corner]
}
set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
dict for {clock mean} $means {
  if {$clock eq $latest} continue
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set added 0
  while {[dict get $means $latest] - $mean > $balance_tolerance} {
    set root [$port getNet]
    set first_load [lindex [$root getITerms] 0]
    lassign [[$first_load getInst] getLocation] x y
    insert_buffer -net [$root getName] -buffer_cell $balance_buffer \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    foreach iterm [[$port getNet] getITerms] {
      [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock $corner]
    incr added
    if {$added >= $balance_limit} {
      utl::error FLW 932 "$clock is still [expr {[dict get $means $latest] - $mean}] ns early after $added buffers"
    }
  }
  puts [format "Clock %s: %d buffers at the root, mean arrival %.3f ns against %.3f ns of %s" \
    $clock $added $mean [dict get $means $latest] $latest]
}
detailed_placement

# Leave scan_en free from here on, so that repair buffers its tree for slew
# and mends hold on the scan paths. Sign-off holds it by case analysis in
# each mode, and still judges the slew on its nets.
unset_case_analysis [get_ports scan_en]

# Repair the electrical limits, then setup and hold on the built tree
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
