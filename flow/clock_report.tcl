# Clock skew and insertion delay

set skew_limit 0.6
set insertion_limit 2.7
set failures {}

# Record a miss and go on with the other clocks
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the slow corner and the layout
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEF) {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  puts "FAIL: $env(DEF) cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_nets.tcl]
puts "Layout: $env(DEF)"

# Extract the routed wires and time them against the built tree
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $env(REPORT)].spef
write_spef $spef
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# Collect the late arrival of the rising edge at every register and SRAM
# clock pin. Clock gates pass the clock on and are no sinks.
set arrivals {}
set slews {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[clock_passes_on $inst]} continue
  set clock [get_full_name [lindex $clocks 0]]
  dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] [get_full_name $pin] [[$inst getMaster] isBlock]]
  dict lappend slews $clock [get_property $pin slew_max]
}
if {[dict size $arrivals] == 0} {
  fail "no clocked register pins in $env(DEF)"
}

# Judge each clock's skew and insertion delay
set lines [list "Clock arrivals of [file tail $env(DEF)], slow corner, late edges" ""]
lappend lines [format "%-6s %6s %6s %10s %10s %8s %10s  %s" clock sinks SRAM "earliest" "latest" skew "clock slew" result]
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set sram_pins 0
  foreach entry $entries {
    incr sram_pins [lindex $entry 2]
  }
  set result "met"
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.3f ns from %s to %s is over %.1f ns" $clock $skew $earliest_pin $latest_pin $skew_limit]
    set result "missed"
  }
  if {$latest > $insertion_limit} {
    fail [format "%s: insertion delay %.3f ns at %s is over %.1f ns" $clock $latest $latest_pin $insertion_limit]
    set result "missed"
  }
  lappend lines [format "%-6s %6d %6d %8.3f ns %8.3f ns %5.3f ns %7.3f ns  %s" $clock [llength $entries] \
    $sram_pins $earliest $latest $skew [tcl::mathfunc::max {*}[dict get $slews $clock]] $result]
  lappend lines "       earliest $earliest_pin" "       latest   $latest_pin"
}
lappend lines "" [format "Limits: skew %.1f ns, insertion delay %.1f ns" $skew_limit $insertion_limit]
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures] > 0} {
  puts "Clock check: [llength $failures] misses"
  exit 1
}
puts "Clock check: all clocks within the limits"
