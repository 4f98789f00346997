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
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  set command [string map {"\\\n" " "} [string trim $command]]
  switch -glob -- $command {
    "create_clock *" - "set_clock_uncertainty *" - "set_timing_derate *" {
      eval $command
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

# Record the setup and hold slack at every port register
set lines {}
foreach row $rows {
  lassign [split $row \t] port direction interface clock pin
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property [get_pins $pin] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [format %.4f $slack]
    } else {
      lappend slacks none
    }
  }
  lappend lines [join [list $port $interface {*}$slacks] \t]
}
set channel [open $env(OUT) w]
puts $channel [join $lines \n]
close $channel
puts "Port register slacks: $env(OUT)"
