# Added cells by class

set failures {}

# Record a miss and go on with the count
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the layout and the synthesized netlist
if {[catch {read_db $env(DATABASE)} message]} {
  puts "FAIL: $env(DATABASE) cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "Layout: $env(DATABASE)"

set channel [open $env(NETLIST)]
set text [read $channel]
close $channel
set synth_master {}
foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $text] {
  if {[$db findMaster $master] ne "NULL"} {
    dict set synth_master $name $master
  }
}
unset text
puts "Netlist: $env(NETLIST), [dict size $synth_master] cells"

# Return an instance's name as the netlist writes it
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Return the class of a cell that synthesis did not write, from its name
# and master, or "" for one that fits no class
proc added_class {inst} {
  set name [lindex [split [plain_name $inst] .] end]
  set master [[$inst getMaster] getName]
  switch -regexp -- $name {
    {^FILLER_} { return fill }
    {^(TAP|PHY)_} { return tap }
    {^ANTENNA_} { return antenna }
    {^(clkbuf|clkload)_} { return clock }
    {^sram_clock_buffer_} { return clock }
    {^[a-z]+_balance[0-9]*$} { return clock }
    {^hold[0-9]+$} { return hold }
    {^(rebuffer|split|clone|remap|gain)[0-9]+$} { return setup }
    {^(fanout|load_slew|max_cap|max_length|wire)[0-9]+$} { return slew }
    {^(input|output)[0-9]+$} { return port }
    {^scan_(lockup|out_buffer)_} { return scan }
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  return ""
}

# Sort every cell of the layout
set classes {}
set unclassified {}
set resized 0
set scan_swapped 0
set kept 0
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [plain_name $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $synth_master $name]} {
    dict set present $name 1
    set old [dict get $synth_master $name]
    if {$old eq [$master getName]} {
      incr kept
    } elseif {[string map {sg13g2_df sg13g2_sdf} $old] eq [$master getName]} {
      incr scan_swapped
    } else {
      incr resized
    }
    dict set class_of $inst synthesis
    continue
  }
  set class [added_class $inst]
  if {$class eq ""} {
    lappend unclassified $inst
    continue
  }
  dict set class_of $inst $class
  dict lappend classes $class $inst
  dict incr class_area $class [expr {round($area * 100)}]
}
set removed 0
dict for {name master} $synth_master {
  if {![dict exists $present $name] && ![[$db findMaster $master] isBlock]} {
    incr removed
  }
}

# Every expected class must be there, and every cell in a class
foreach class {clock hold setup slew port tie fill} {
  if {![dict exists $classes $class]} {
    fail "no cell of class $class"
  }
}
foreach inst [lrange $unclassified 0 49] {
  fail "[$inst getName] ([[$inst getMaster] getName]) fits no class"
}
if {[llength $unclassified] > 50} {
  fail "[expr {[llength $unclassified] - 50}] more cells fit no class"
}

# Return 1 for a buffer, inverter or delay cell that the flow added
proc added_buffer {inst} {
  global class_of
  if {![dict exists $class_of $inst] || [dict get $class_of $inst] eq "synthesis"} {
    return 0
  }
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Return the output net of a single-output cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the input pins that a net reaches through added buffers
proc endpoints {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[added_buffer $inst]} {
      lappend found {*}[endpoints [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Sort the hold buffers by the endpoint that they pad: SRAM inputs, scan
# shift paths, synchronizer first stages, and the rest
set sync_first_stage {*.stage1[[.$]*}
set hold_groups {}
set hold_buffers [expr {[dict exists $classes hold] ? [dict get $classes hold] : {}}]
foreach inst $hold_buffers {
  set group other
  foreach iterm [endpoints [output_net $inst]] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set group sram
      break
    } elseif {$pin eq "D" && [string match $sync_first_stage [plain_name $load]]} {
      set group crossing
    } elseif {$pin eq "SCD" && $group eq "other"} {
      set group scan
    }
  }
  dict incr hold_groups $group
}

# Return the net that feeds an added buffer tree, and its driver
proc tree_root {inst} {
  for {set level 0} {$level < 64} {incr level} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![added_buffer $driver]} {
      return $net
    }
    set inst $driver
  }
  return NULL
}

# Find the nets whose repair trees hold the most setup and slew buffers
set roots {}
foreach class {setup slew} {
  if {![dict exists $classes $class]} continue
  foreach inst [dict get $classes $class] {
    if {![added_buffer $inst]} continue
    set root [tree_root $inst]
    if {$root ne "NULL"} {
      dict incr roots $root
    }
  }
}

# Write the table
set rows {
  clock "clock tree buffers"
  hold "hold buffers"
  setup "setup repair (rebuffer, split, clone, remap)"
  slew "slew, capacitance and fanout repair"
  port "port buffers"
  tie "tie cells"
  scan "scan lockup latches, ties and output buffers"
  antenna "antenna diodes"
}
set report {}
lappend report [format "%-48s %8s %12s" class cells "area (um2)"]
set added 0
set added_area 0.0
foreach {class label} $rows {
  set count [expr {[dict exists $classes $class] ? [llength [dict get $classes $class]] : 0}]
  set area [expr {[dict exists $class_area $class] ? [dict get $class_area $class] / 100.0 : 0.0}]
  incr added $count
  set added_area [expr {$added_area + $area}]
  lappend report [format "%-48s %8d %12.1f" $label $count $area]
  if {$class eq "hold"} {
    foreach {group label} {sram "SRAM inputs" scan "scan shift (SCD of a flop)" \
      crossing "synchronizer first stages" other "other endpoints"} {
      set count [expr {[dict exists $hold_groups $group] ? [dict get $hold_groups $group] : 0}]
      lappend report [format "  %-46s %8d" $label $count]
    }
  }
}
lappend report [format "%-48s %8d %12.1f" "added in all" $added $added_area]
lappend report [format "%-48s %8d" "synthesized cells kept" [expr {$kept + $scan_swapped + $resized}]]
lappend report [format "  %-46s %8d" "of which swapped for scan flops" $scan_swapped]
lappend report [format "  %-46s %8d" "of which resized" $resized]
lappend report [format "%-48s %8d" "synthesized cells removed" $removed]
lappend report [format "%-48s %8d" "cells of the layout" [expr {$kept + $scan_swapped + $resized + $added}]]
foreach class {fill tap} {
  set count [expr {[dict exists $classes $class] ? [llength [dict get $classes $class]] : 0}]
  lappend report [format "%-48s %8d" "$class cells, not counted" $count]
}
lappend report ""
lappend report "Nets with the largest setup and slew repair trees"
lappend report [format "%-60s %8s %8s" net buffers loads]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $roots]
foreach {net count} [lrange $ranked 0 39] {
  lappend report [format "%-60s %8d %8d" [$net getName] $count [llength [endpoints $net]]]
}
set report [join $report \n]
puts $report
if {[info exists env(REPORT)]} {
  set channel [open $env(REPORT) w]
  puts $channel $report
  close $channel
  puts "Report: $env(REPORT)"
}

if {[llength $failures] > 0} {
  puts "Cell classes: [llength $failures] misses"
  exit 1
}
puts "Cell classes: every cell classed"
