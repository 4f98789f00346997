# Port slacks

# Write the worst setup and hold slack through every port that is not a
# clock, one port a line, in ns
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend slacks [format %.4f $slack]
      } else {
        lappend slacks none
      }
    }
    lappend lines [format "%-16s %10s %10s" [get_full_name $port] {*}$slacks]
  }
  set channel [open $path w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}
