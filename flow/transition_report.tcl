# Transitions of the data nets

set start_time [clock milliseconds]
set threshold $env(THRESHOLD)

# Read the corner's libraries, the layout and its parasitics
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_db $env(DATABASE)} message]} {
  puts "FAIL: $env(DATABASE) cannot be read: $message"
  exit 1
}
set ::SIGNOFF_ROLE $env(CORNER)
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $env(SPEF)} message]} {
  puts "FAIL: $env(SPEF) cannot be read: $message"
  exit 1
}
puts "Layout: $env(DATABASE), parasitics: $env(SPEF)"

# Find each net's driver, loads and worst pin transition
set rows {}
set data_nets 0
set clock_nets 0
set untimed {}
set block [ord::get_db_block]
foreach net [get_nets *] {
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} continue
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] == 0} continue
  set driver ""
  set loads 0
  set clock 0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set driver "[get_full_name $pin] ([get_property [get_property $pin instance] ref_name])"
    } else {
      incr loads
    }
    if {[get_property $pin is_clock]} {
      set clock 1
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set driver "[get_full_name $port] (input port)"
    } else {
      incr loads
    }
  }
  if {$clock} {
    incr clock_nets
    continue
  }
  incr data_nets
  if {$worst_pin eq ""} {
    lappend untimed [get_full_name $net]
    continue
  }
  if {$worst > $threshold} {
    lappend rows [list [get_full_name $net] $driver $loads [expr {[get_property $net capacitance] * 1e3}] \
      [expr {[get_property $net wire_capacitance] * 1e3}] $worst $worst_pin]
  }
}
if {$data_nets == 0} {
  puts "FAIL: no data net found in $env(DATABASE)"
  exit 1
}

# Write the table, worst first
set rows [lsort -real -decreasing -index 5 $rows]
set lines [list "Data nets above [format %.3f $threshold] ns of transition, $env(CORNER) corner, [file tail $env(SDC)] with the built tree" \
  "Layout: $env(DATABASE)" "Parasitics: $env(SPEF)" ""]
lappend lines [format "%-34s %-52s %5s %9s %9s %10s  %s" net driver loads "total fF" "wire fF" "transition" "at pin"]
foreach row $rows {
  lassign $row name driver loads total wire slew pin
  lappend lines [format "%-34s %-52s %5d %9.1f %9.1f %10.3f  %s" $name $driver $loads $total $wire $slew $pin]
}
lappend lines ""
lappend lines [format "%d of %d data nets above %.3f ns" [llength $rows] $data_nets $threshold]
if {[llength $rows]} {
  lappend lines [format "Worst: %.3f ns on %s at %s" [lindex $rows 0 5] [lindex $rows 0 0] [lindex $rows 0 6]]
}
lappend lines "$clock_nets clock nets left out"
lappend lines "[llength $untimed] data nets without a timed pin: [lrange $untimed 0 7][expr {[llength $untimed] > 8 ? { ...} : {}}]"
lappend lines [format "Run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
set report [join $lines \n]
puts $report
set channel [open $env(REPORT) w]
puts $channel $report
close $channel
puts "Report: $env(REPORT)"
