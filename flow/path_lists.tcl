# Worst paths of a routed layout

set path_count 5

# Read both corners and the routed database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {[catch {read_db $env(DATABASE)} message]} {
  puts "FAIL: $env(DATABASE) cannot be read: $message"
  exit 1
}
source $env(PLATFORM_DIR)/setRC.tcl
puts "Layout: $env(DATABASE)"

# Take the parasitics given for each corner, or extract the routed wires
set spefs {}
if {[info exists env(SPEF_SLOW)] && [info exists env(SPEF_FAST)]} {
  set spefs [list slow $env(SPEF_SLOW) fast $env(SPEF_FAST)]
} else {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set extracted [file rootname $env(REPORT)].spef
  write_spef $extracted
  set spefs [list slow $extracted fast $extracted]
}

# Read the functional constraints against the built tree
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $spefs {
  read_spef -corner $corner $spef
  puts "Parasitics of the $corner corner: $spef"
}
if {[info exists extracted]} {
  file delete $extracted
}

# Return the worst paths of one side and corner, each as a dict of its
# start, end, slack, clock latencies and largest stage
proc worst_paths {side corner count} {
  sta::with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -group_path_count $count \
      -sort_by_slack -format full -digits 3
  }
  set paths {}
  foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    if {[llength $paths] == $count} break
    set path [dict create start "" end "" slack "" arrival "" latencies {} stages 0 \
      stage "" stage_delay 0.0]
    regexp {^\s*(\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> end
    regexp {(-?[0-9.]+)\s+slack} $block -> slack
    regexp {(-?[0-9.]+)\s+data arrival time} $block -> arrival
    dict set path arrival $arrival
    dict set path start $start
    dict set path end $end
    dict set path slack $slack
    dict set path latencies [lmap {all delay} \
      [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $block] {set delay}]

    # Each pin line of the data path holds the wire into its cell and the cell
    set data [lindex [split [string map [list "data arrival time" \x01] $block] \x01] 0]
    foreach {all delay pin master} [regexp -all -inline -line \
      {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $data] {
      dict incr path stages
      if {$delay > [dict get $path stage_delay]} {
        dict set path stage "[file dirname $pin] ($master)"
        dict set path stage_delay $delay
      }
    }
    lappend paths $path
  }
  return $paths
}

# List the paths, with the clock skew between launch and capture and the
# stage of the data path that takes the most time
set report {}
set failures 0
foreach {side corner title} {max slow "Setup, slow corner" min fast "Hold, fast corner"} {
  set paths [worst_paths $side $corner $path_count]
  lappend report "$title, mode func: [llength $paths] worst paths"
  if {[llength $paths] == 0} {
    puts "FAIL: no $side paths at the $corner corner"
    incr failures
    continue
  }
  foreach path $paths {
    if {[dict get $path slack] eq "" || [dict get $path arrival] eq ""
      || [llength [dict get $path latencies]] != 2} {
      puts "FAIL: path to [dict get $path end] could not be read"
      incr failures
      continue
    }
    lassign [dict get $path latencies] launch capture
    lappend report [format "  slack %7.3f ns  %s -> %s" [dict get $path slack] \
      [dict get $path start] [dict get $path end]]
    lappend report [format "    clock %.3f to %.3f ns (skew %+.3f), data %.3f ns in %d stages" \
      $launch $capture [expr {$capture - $launch}] [expr {[dict get $path arrival] - $launch}] \
      [expr {[dict get $path stages] - 1}]]
    lappend report [format "    largest stage %.3f ns in %s" [dict get $path stage_delay] [dict get $path stage]]
  }
  lappend report ""
}
set report [join $report \n]
puts $report
set channel [open $env(REPORT) w]
puts $channel $report
close $channel
puts "Report: $env(REPORT)"

if {$failures > 0} {
  puts "Path lists: $failures misses"
  exit 1
}
puts "Path lists: written"
