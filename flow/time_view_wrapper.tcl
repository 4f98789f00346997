# Port registers around the block, timed on its view or flat

# Read the corner's libraries and the block as a view or as its netlist
set flat [expr {$env(VIEW) eq ""}]
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $env(NETLIST)
} else {
  read_liberty $env(VIEW)
}
read_verilog $env(WRAPPER)
link_design -hier $env(TOP)_wrapper
if {$flat} {
  read_spef -path $env(INSTANCE) $env(SPEF)
  puts "Flat: $env(NETLIST) with $env(SPEF) under $env(INSTANCE)"
} else {
  puts "Abstract: $env(VIEW)"
}
read_spef $env(WRAPPER_SPEF)

# Take clocks, uncertainty, derates and test controls from the hand-off constraints
set channel [open $env(HANDOFF_SDC)]
set command ""
set held {}
set derates {late,cell 1.0 late,net 1.0 early,cell 1.0 early,net 1.0}
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  set command [string map {"\\\n" " "} [string trim $command]]
  switch -glob -- $command {
    "create_clock *" - "set_clock_uncertainty *" {
      eval $command
    }
    "set_timing_derate *" {
      eval $command
      set kinds {}
      foreach kind {cell net} {
        if {"-${kind}_delay" in $command} {
          lappend kinds $kind
        }
      }
      if {![llength $kinds]} {
        set kinds {cell net}
      }
      foreach edge {late early} {
        if {"-$edge" in $command} {
          foreach kind $kinds {
            dict set derates $edge,$kind [lindex $command end]
          }
        }
      }
    }
    "set_case_analysis *" {
      regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $command -> value ports
      foreach port $ports {
        if {$port ni $env(SIGNAL_PORTS)} {
          dict set held $port $value
        }
      }
    }
  }
  set command ""
}
close $channel
set_propagated_clock [all_clocks]

# Set the view's derate to 1.0
# Its delays and checks already carry the block's derates.
if {!$flat} {
  set_timing_derate -cell_delay -late 1.0 [get_cells $env(INSTANCE)]
  set_timing_derate -cell_delay -early 1.0 [get_cells $env(INSTANCE)]
}

# Hold the test controls at the port registers
set channel [open $env(PORTS)]
set rows [split [string trim [read $channel]] \n]
close $channel
foreach row $rows {
  lassign [split $row \t] port direction interface clock pin
  if {[dict exists $held $port]} {
    set_case_analysis [dict get $held $port] [get_pins $pin]
    puts "Held $port at [dict get $held $port]"
  }
}

# Return the worst path end through a pin on one side, or nothing
proc worst_path {pin side} {
  set worst ""
  foreach end [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Return the arrival at a pin of a path end, or none
proc arrival_at {end pin} {
  if {$end ne ""} {
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $pin} {
        return [format %.4f [get_property $point arrival]]
      }
    }
  }
  return none
}

# Return a pin's setup and hold slack
proc pin_slacks {pin} {
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property [get_pins $pin] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [format %.4f $slack]
    } else {
      lappend slacks none
    }
  }
  return $slacks
}

# Record at every port register the setup and hold slack, the clock of each
# worst path's arc, for an input the arrival at the output of its driver, and
# for an output the setup and hold time of its capture register
set records {}
foreach row $rows {
  lassign [split $row \t] port direction interface clock pin
  set clocks {}
  set drivers {}
  set margins {}
  regsub {^launch_(.*)/Q$} $pin {drive_\1/X} driver
  foreach side {max min} {
    set end [worst_path $pin $side]
    if {$end eq ""} {
      lappend clocks none
    } elseif {$direction eq "input"} {
      lappend clocks [get_name [get_property $end endpoint_clock]]
    } else {
      lappend clocks [get_name [get_property $end startpoint_clock]]
    }
    if {$direction eq "input"} {
      lappend drivers [arrival_at $end $driver]
      lappend margins none
    } elseif {$end eq ""} {
      lappend drivers none
      lappend margins none
    } else {
      lappend drivers none
      lappend margins [format %.4f [expr {[$end margin] * 1e9}]]
    }
  }
  dict set records $port [list $interface {*}[pin_slacks $pin] {*}$clocks {*}$drivers {*}$margins]
}

# Time the outputs again flat with every delay at the view's derates
# The view scales each late delay, wires included, by the largest late
# derate and each early delay by the smallest early derate, so the change in
# slack is what the view's derating alone moves an output by.
set view_late [expr {max([dict get $derates late,cell], [dict get $derates late,net])}]
set view_early [expr {min([dict get $derates early,cell], [dict get $derates early,net])}]
if {$flat} {
  set_timing_derate -late $view_late
  set_timing_derate -early $view_early
}
foreach row $rows {
  lassign [split $row \t] port direction interface clock pin
  set slacks {none none}
  if {$flat && $direction eq "output"} {
    set slacks [pin_slacks $pin]
  }
  dict lappend records $port {*}$slacks
}

# Write one line a port
set channel [open $env(OUT) w]
puts $channel [format "# derates late cell %s net %s, early cell %s net %s" \
  {*}[lmap key {late,cell late,net early,cell early,net} {dict get $derates $key}]]
puts $channel [join {"# port" interface setup hold "setup clock" "hold clock" "driver late" "driver early"
  "setup time" "hold time" "setup at view derates" "hold at view derates"} \t]
dict for {port record} $records {
  puts $channel [join [list $port {*}$record] \t]
}
close $channel
puts "Port register slacks: $env(OUT)"
