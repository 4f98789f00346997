# Clock skew tolerance of the test modes

set start_time [clock milliseconds]
set corner $env(CORNER)
set mode $env(MODE)
set skew $env(SKEW)
set failures 0

# Record a miss and go on with the other checks
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Read the corner's libraries and the final layout
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_db $env(DATABASE)} message]} {
  puts "FAIL: $env(DATABASE) cannot be read: $message"
  exit 1
}
source $env(PLATFORM_DIR)/setRC.tcl
puts "Layout: $env(DATABASE), $mode mode, $corner corner"

# Take the given parasitics, or extract the routed wires
if {[info exists env(SPEF)]} {
  set spef $env(SPEF)
} else {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $env(REPORT)].spef
  write_spef $spef
}

# Read the mode's constraints against the built tree
# The interface constraints pick their late derate by the corner's role.
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "Parasitics: $spef"
if {![info exists env(SPEF)]} {
  file delete $spef
}

# Return the worst path of one side as slack, start and end, with extra
# options of find_timing_paths, or nothing if no path is timed
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Time setup and hold of both crossings and of the whole mode, and return
# them as a dict keyed by crossing and side
proc measure {title} {
  set figures {}
  foreach {name options} {
    "clk to pclk" {-from [get_clocks clk] -to [get_clocks pclk]}
    "pclk to clk" {-from [get_clocks pclk] -to [get_clocks clk]}
    "whole mode" {}
  } {
    foreach side {max min} {
      set path [worst_path $side {*}[subst $options]]
      if {[llength $path] != 3 || ![string is double -strict [lindex $path 0]]} {
        puts "FAIL: $title: no $side path timed for $name"
        exit 1
      }
      dict set figures $name $side $path
    }
  }
  return $figures
}

# Format one table of figures, with the worst path of each row below it
proc figure_lines {figures} {
  set lines [list [format "  %-12s %10s %10s" "" "setup (ns)" "hold (ns)"]]
  dict for {name sides} $figures {
    lassign [dict get $sides max] setup setup_start setup_end
    lassign [dict get $sides min] hold hold_start hold_end
    lappend lines [format "  %-12s %10.3f %10.3f" $name $setup $hold]
    lappend lines "    setup $setup_start -> $setup_end"
    lappend lines "    hold  $hold_start -> $hold_end"
  }
  return $lines
}

# Time the mode with both clock pins aligned
set parasitics "extracted from the layout"
if {[info exists env(SPEF)]} {
  set parasitics $spef
}
set lines [list "[string totitle $mode] mode, $corner corner, $env(DATABASE)" "Parasitics: $parasitics" ""]
set period [get_property [get_clocks clk] period]
lappend lines [format "Both clocks %.3f ns (pclk %.3f ns). Skew is the pclk pin's arrival less the clk pin's." \
  $period [get_property [get_clocks pclk] period]] ""
set aligned [measure "aligned clocks"]
lappend lines "Aligned clock pins:" {*}[figure_lines $aligned] ""
dict for {name sides} $aligned {
  foreach {side check} {max setup min hold} {
    set slack [lindex [dict get $sides $side] 0]
    if {$slack < 0} {
      fail [format "%s %s slack %.3f ns with aligned clock pins" $name $check $slack]
    }
  }
}

# Derive the skew that each crossing takes. A later pclk edge takes hold
# margin from clk to pclk and setup margin from pclk to clk.
set pclk_late [expr {min([lindex [dict get $aligned "clk to pclk" min] 0], \
  [lindex [dict get $aligned "pclk to clk" max] 0])}]
set clk_late [expr {min([lindex [dict get $aligned "pclk to clk" min] 0], \
  [lindex [dict get $aligned "clk to pclk" max] 0])}]
set tolerated [expr {min($pclk_late, $clk_late)}]
lappend lines [format "Tolerated skew: %+.3f ns (pclk late) to %+.3f ns (clk late)" $pclk_late [expr {-$clk_late}]]

# List the scan paths across alone. The timer also checks the functional
# data pins in shift, because the library's checks at D do not depend on
# the scan enable, so the figures above hold for shift too.
if {$mode eq "shift"} {
  set scan_inputs [get_pins -quiet */SCD]
  set scan_late {pclk {} clk {}}
  foreach {name from to} {"clk to pclk" clk pclk "pclk to clk" pclk clk} {
    set setup [worst_path max -from [get_clocks $from] -through $scan_inputs -to [get_clocks $to]]
    set hold [worst_path min -from [get_clocks $from] -through $scan_inputs -to [get_clocks $to]]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      lappend lines "Scan paths $name: none"
      continue
    }
    lappend lines [format "Scan paths %s: setup %.3f ns, hold %.3f ns, %s -> %s" $name \
      [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
    dict lappend scan_late $to [lindex $hold 0]
    dict lappend scan_late $from [lindex $setup 0]
  }
  set scan_pclk_late [tcl::mathfunc::min {*}[dict get $scan_late pclk] Inf]
  set scan_clk_late [tcl::mathfunc::min {*}[dict get $scan_late clk] Inf]
  lappend lines [format "Scan paths alone tolerate %+.3f ns (pclk late) to %+.3f ns (clk late)" \
    $scan_pclk_late [expr {-$scan_clk_late}]]
}
lappend lines ""

# Time the mode again with the stated skew at the pins, each clock late in turn
lappend lines [format "Stated skew %.3f ns:" $skew]
if {$tolerated < $skew} {
  fail [format "%s mode at the %s corner tolerates %.3f ns, less than the stated %.3f ns" \
    $mode $corner $tolerated $skew]
}
foreach late {pclk clk} {
  set_clock_latency -source $skew [get_clocks $late]
  set figures [measure "$late late"]
  set_clock_latency -source 0.0 [get_clocks $late]
  lappend lines [format "%s %.3f ns late at its pin:" $late $skew] {*}[figure_lines $figures]
  dict for {name sides} $figures {
    foreach {side check} {max setup min hold} {
      set slack [lindex [dict get $sides $side] 0]
      if {$slack < 0} {
        fail [format "%s %s slack %.3f ns with %s %.3f ns late" $name $check $slack $late $skew]
      }
    }
  }
}

# Write the report with the session's run time
set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set verdict [expr {$failures ? "missed" : "met"}]
lappend lines "" [format "Result: %s with the stated skew in %.1f s" $verdict $seconds] ""
set report [join $lines \n]
puts $report
set channel [open $env(REPORT) w]
puts $channel $report
close $channel
puts "Report: $env(REPORT)"

if {$failures > 0} {
  puts "Capture timing: $failures misses"
  exit 1
}
puts "Capture timing: $mode mode at the $corner corner meets the stated skew"
