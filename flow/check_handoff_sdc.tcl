# Hand-off constraints against the project's

set tolerance 0.0005
set shown {rx_valid rep_valid rep_ready dly_valid can_valid psel prdata[0] scan_in[3] scan_out[0] rst_n presetn}

# Read the corner's libraries, the final layout and its wires
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(DATABASE)
read_spef $env(SPEF)

# Read the hand-off constraints alone
read_sdc $env(HANDOFF_SDC)
read_spef $env(SPEF)
puts "Hand-off constraints: $env(HANDOFF_SDC)"

# Record the port slacks that they give
source [file join [file dirname [info script]] port_slacks.tcl]
set handoff_slacks [file rootname $env(SLACKS)].handoff
write_port_slacks $handoff_slacks

# Return a dictionary of port slacks from a file of write_port_slacks
proc read_port_slacks {path} {
  set channel [open $path]
  set slacks {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}

# Compare every port's setup and hold slack
set project [read_port_slacks $env(SLACKS)]
set handoff [read_port_slacks $handoff_slacks]
set failures 0
set largest 0.0
if {[lsort [dict keys $project]] ne [lsort [dict keys $handoff]]} {
  puts "FAIL: the two sessions time different ports"
  incr failures
}
puts [format "%-12s %10s %10s %10s %10s" port "setup" "hand-off" "hold" "hand-off"]
dict for {port slacks} $project {
  if {![dict exists $handoff $port]} continue
  set other [dict get $handoff $port]
  foreach a $slacks b $other {
    if {$a eq "none" || $b eq "none"} {
      if {$a ne $b} {
        puts "FAIL: $port is timed by one set of constraints only ($a, $b)"
        incr failures
      }
      continue
    }
    set largest [expr {max($largest, abs($a - $b))}]
    if {abs($a - $b) > $tolerance} {
      puts "FAIL: $port slack $a ns with the project's constraints, $b ns with the hand-off's"
      incr failures
    }
  }
  if {$port in $shown} {
    puts [format "%-12s %10s %10s %10s %10s" $port [lindex $slacks 0] [lindex $other 0] [lindex $slacks 1] [lindex $other 1]]
  }
}
puts [format "Compared %d ports, largest difference %.4f ns" [dict size $project] $largest]
if {$failures} {
  puts "Hand-off constraints: $failures differences"
  exit 1
}
puts "Hand-off constraints: every port slack equal"
