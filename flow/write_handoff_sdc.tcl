# Hand-off constraints of one mode and corner

# Read the corner's libraries, the final layout and its wires
set corner $env(CORNER)
set mode $env(MODE)
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(DATABASE)
read_spef $env(SPEF)
puts "Mode $mode, corner $corner, layout $env(DATABASE)"

# Read the project's constraints against the built tree
# The wires are read again afterwards, because a load that the constraints
# set after them is timed wrongly until then.
set ::SIGNOFF_ROLE [lindex [split $corner _] 0]
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# Record the port slacks that the project's constraints give
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $env(SLACKS)
puts "Port slacks: $env(SLACKS)"

# Write the constraints as the timer holds them
set raw [file rootname $env(OUT)].raw
write_sdc -digits 6 $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Join continued lines and drop the writer's own banner
set commands {}
foreach line [split [string map [list "\\\n" ""] $text] \n] {
  set line [string trim [regsub -all {\s+} $line " "]]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend commands $line
}

# Name each reference register once
# A budget counts from the clock arrival at the register nearest the mean of
# its clock's registers, which the project's constraints pick from the built
# tree.
set references {}
foreach command $commands {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin (\[get_pins \{([^\}]+)\}\])} $command -> clock pin name]} {
    dict set references $pin [list $clock $name]
  }
}

# Return a port list, with whole buses as one pattern, wrapped within its
# braces
proc port_list {ports} {
  set buses {}
  set singles {}
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $port
    } else {
      lappend singles $port
    }
  }
  set names $singles
  dict for {bus bits} $buses {
    if {[llength $bits] == [llength [get_ports "$bus\\\[*\\\]"]]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}[lsort -dictionary $bits]
    }
  }
  set lines {}
  set line ""
  foreach name $names {
    if {[string length "$line $name"] > 72 && $line ne ""} {
      lappend lines $line
      set line $name
    } else {
      set line [string trimleft "$line $name"]
    }
  }
  lappend lines $line
  return "\[get_ports {[join $lines "\n    "]}\]"
}

# Group port commands that differ only in the port
set sections {
  clocks {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock}
  {test controls} {set_case_analysis}
  {drivers and loads} {set_driving_cell set_load set_input_transition}
  {transition limits} {set_max_transition set_max_capacitance set_max_fanout}
  {on-chip variation and aging} {set_timing_derate}
  {port budgets} {set_input_delay set_output_delay}
  {exceptions} {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
}
set grouped {}
set other {}
foreach command $commands {
  set name [lindex [split $command] 0]
  if {$name eq "current_design"} continue
  set section ""
  foreach {label names} $sections {
    if {$name in $names} {
      set section $label
    }
  }
  if {$section eq ""} {
    lappend other $command
    continue
  }
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
    dict lappend grouped [list $section $head] $port
  } else {
    dict set grouped [list $section $command] {}
  }
}

# Write the hand-off file
set channel [open $env(OUT) w]
puts $channel "# $env(HEADER)"
puts $channel "# [current_design] $mode mode, corner $corner"
puts $channel ""
puts $channel "current_design [current_design]"
foreach {label names} $sections {
  set heads {}
  foreach key [dict keys $grouped] {
    if {[lindex $key 0] eq $label} {
      lappend heads [lindex $key 1]
    }
  }
  if {![llength $heads]} continue
  puts $channel ""
  puts $channel "# $label"
  if {$label eq "port budgets"} {
    puts $channel "# Budgets count from the clock arrival at a reference register of the built tree."
    dict for {pin reference} $references {
      lassign $reference clock name
      set arrival_early [get_property [get_pins $name] arrival_min_rise]
      set arrival_late [get_property [get_pins $name] arrival_max_rise]
      puts $channel [format "# %s arrives there at %.3f ns early and %.3f ns late, and at %.3f ns on average over its registers." \
        $clock $arrival_early $arrival_late [mean_clock_arrival $clock]]
      puts $channel "set ${clock}_reference $pin"
    }
  }
  if {$label eq "exceptions"} {
    puts $channel "# The block's own constraints give the reason for each."
  }
  foreach head $heads {
    set ports [dict get $grouped [list $label $head]]
    dict for {pin reference} $references {
      set clock [lindex $reference 0]
      set head [string map [list $pin "\$${clock}_reference"] $head]
    }
    if {[llength $ports]} {
      set objects [port_list $ports]
      if {[string length "$head $objects"] > 100} {
        puts $channel "$head \\\n  $objects"
      } else {
        puts $channel "$head $objects"
      }
    } else {
      puts $channel $head
    }
  }
}
if {[llength $other]} {
  puts $channel ""
  puts $channel "# other constraints"
  puts $channel [join $other \n]
}
close $channel
puts "Hand-off constraints: $env(OUT)"

# Refuse a file that still sources another or asks for the mean arrival
set channel [open $env(OUT)]
set text [read $channel]
close $channel
if {[regexp {source|mean_arrival|/opt/} $text]} {
  puts "FAIL: $env(OUT) still sources a file or asks for the mean arrival"
  exit 1
}
