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
# The capture constraints add the tester skew to the uncertainty between the
# clocks unless CAPTURE_PIN_SKEW exists. This check applies the skew at the
# pins instead, so it sets the variable to keep the skew from counting twice.
set ::SIGNOFF_ROLE [expr {$corner eq "typ" ? "typical" : $corner}]
set ::clock_tree_built 1
set ::CAPTURE_PIN_SKEW $skew
source $env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "Parasitics: $spef"
if {![info exists env(SPEF)]} {
  file delete $spef
}

# Name the asynchronous reset pins, whose checks are recovery and removal
set reset_pins {}
foreach pin [all_registers -async_pins] {
  dict set reset_pins [get_full_name $pin] 1
}

# Return the worst path of one side as slack, start and end, with extra
# options of find_timing_paths, or nothing if no path is timed. With -data,
# paths that end on a reset pin are left out.
proc worst_path {side args} {
  global reset_pins
  set data_only [expr {[lindex $args 0] eq "-data"}]
  if {$data_only} {
    set args [lrange $args 1 end]
  }
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set end [get_full_name [get_property $path endpoint]]
    if {$data_only && [dict exists $reset_pins $end]} continue
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  return $worst
}

# Time each row of a table on both sides and return the figures as a dict
# keyed by row and side. A row without a timed path stops the check.
proc measure {title rows} {
  set figures {}
  foreach {name options} $rows {
    set options [eval list $options]
    foreach side {max min} {
      set path [worst_path $side {*}$options]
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
proc figure_lines {figures late early} {
  set lines [list [format "  %-14s %10s %10s" "" "$late (ns)" "$early (ns)"]]
  dict for {name sides} $figures {
    lassign [dict get $sides max] late_slack late_start late_end
    lassign [dict get $sides min] early_slack early_start early_end
    lappend lines [format "  %-14s %10.3f %10.3f" $name $late_slack $early_slack]
    lappend lines [format "    %-8s %s -> %s" $late $late_start $late_end]
    lappend lines [format "    %-8s %s -> %s" $early $early_start $early_end]
  }
  return $lines
}

# Fail on any negative slack of a table
proc check_figures {figures late early condition} {
  dict for {name sides} $figures {
    foreach {side check} [list max $late min $early] {
      set slack [lindex [dict get $sides $side] 0]
      if {$slack < 0} {
        fail [format "%s %s slack %.3f ns with %s" $name $check $slack $condition]
      }
    }
  }
}

# Rows of the tables: the crossings, each clock alone and the whole mode,
# and in capture the release of each reset at the flops it reaches directly
set crossing_rows {
  "clk to pclk" {-from [get_clocks clk] -to [get_clocks pclk]}
  "pclk to clk" {-from [get_clocks pclk] -to [get_clocks clk]}
}
set clock_rows {
  "clk alone" {-data -from [get_clocks clk] -to [get_clocks clk]}
  "pclk alone" {-data -from [get_clocks pclk] -to [get_clocks pclk]}
  "whole mode" {}
}
set reset_rows {}
set assertion_rows {}
if {$mode eq "capture"} {
  set reset_rows {
    "rst_n" {-from [get_ports rst_n] -to [all_registers -async_pins]}
    "presetn" {-from [get_ports presetn] -to [all_registers -async_pins]}
  }
  set assertion_rows {
    "rst_n to pclk" {-data -from [get_ports rst_n] -to [get_clocks pclk]}
    "presetn to clk" {-data -from [get_ports presetn] -to [get_clocks clk]}
  }
}

# Time a reset's assertion through the flops that it clears into the other
# domain's synchronizers, which the timer follows only with the clear arcs on
proc measure_assertion {title rows} {
  set ::sta_preset_clear_arcs_enabled 1
  set figures [measure $title $rows]
  set ::sta_preset_clear_arcs_enabled 0
  return $figures
}

# Time the mode with both clock pins aligned
set parasitics "extracted from the layout"
if {[info exists env(SPEF)]} {
  set parasitics $spef
}
set lines [list "[string totitle $mode] mode, $corner corner, $env(DATABASE)" "Parasitics: $parasitics" ""]
set period [get_property [get_clocks clk] period]
lappend lines [format "Both clocks %.3f ns (pclk %.3f ns). Skew is the pclk pin's arrival less the clk pin's." \
  $period [get_property [get_clocks pclk] period]]
lappend lines "Uncertainty is the limits' alone, and the skew is applied at the pins." ""
set aligned [measure "aligned clocks" [concat $crossing_rows $clock_rows]]
lappend lines "Aligned clock pins:" {*}[figure_lines $aligned setup hold]
check_figures $aligned setup hold "aligned clock pins"
if {[llength $reset_rows]} {
  set resets [measure "aligned clocks" $reset_rows]
  lappend lines "Reset release at the flops' reset pins:" {*}[figure_lines $resets recovery removal]
  check_figures $resets recovery removal "aligned clock pins"
}
if {[llength $assertion_rows]} {
  set assertions [measure_assertion "aligned clocks" $assertion_rows]
  lappend lines "Reset assertion through the flops it clears, into the other domain:" \
    {*}[figure_lines $assertions setup hold]
  check_figures $assertions setup hold "aligned clock pins"
}
lappend lines ""

# Derive the skew that each crossing takes. A later pclk edge takes hold
# margin from clk to pclk and setup margin from pclk to clk.
set pclk_late [expr {min([lindex [dict get $aligned "clk to pclk" min] 0], \
  [lindex [dict get $aligned "pclk to clk" max] 0])}]
set clk_late [expr {min([lindex [dict get $aligned "pclk to clk" min] 0], \
  [lindex [dict get $aligned "clk to pclk" max] 0])}]
set tolerated [expr {min($pclk_late, $clk_late)}]
lappend lines [format "Tolerated skew: %+.3f ns (pclk late) to %+.3f ns (clk late)" $pclk_late [expr {-$clk_late}]]

# Give the slack that sign-off's capture timing should show, where the
# constraints carry the skew as uncertainty between the clocks. Sign-off's
# extraction differs from this run's unless its parasitics were given.
if {$mode eq "capture"} {
  set expected {}
  foreach side {max min} {
    set crossing [expr {min([lindex [dict get $aligned "clk to pclk" $side] 0], \
      [lindex [dict get $aligned "pclk to clk" $side] 0]) - $skew}]
    set alone [expr {min([lindex [dict get $aligned "clk alone" $side] 0], \
      [lindex [dict get $aligned "pclk alone" $side] 0])}]
    dict set expected $side [list $crossing [expr {min($crossing, $alone)}]]
  }
  lappend lines [format "Sign-off's capture timing with %.3f ns of skew as uncertainty should show:" $skew]
  lappend lines [format "  between the clocks: setup %.3f ns, hold %.3f ns" \
    [lindex [dict get $expected max] 0] [lindex [dict get $expected min] 0]]
  lappend lines [format "  whole mode, resets aside: setup %.3f ns, hold %.3f ns" \
    [lindex [dict get $expected max] 1] [lindex [dict get $expected min] 1]]
}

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
  set condition [format "%s %.3f ns late" $late $skew]
  set figures [measure "$late late" [concat $crossing_rows $clock_rows]]
  lappend lines [format "%s %.3f ns late at its pin:" $late $skew] {*}[figure_lines $figures setup hold]
  check_figures $figures setup hold $condition
  if {[llength $reset_rows]} {
    set resets [measure "$late late" $reset_rows]
    lappend lines {*}[figure_lines $resets recovery removal]
    check_figures $resets recovery removal $condition
  }
  if {[llength $assertion_rows]} {
    set assertions [measure_assertion "$late late" $assertion_rows]
    lappend lines {*}[figure_lines $assertions setup hold]
    check_figures $assertions setup hold $condition
  }
  set_clock_latency -source 0.0 [get_clocks $late]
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
