# Placed design checks

set failures {}
set heading ""

# Record a failed check and go on with the others
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the placed design at the slow corner
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the mode's constraints for names that match nothing and endpoints
# that nothing constrains
set mode $env(MODE)
sta::with_output_to_variable sdc_log {
  read_sdc $env(SDC)
}
foreach line [split $sdc_log \n] {
  if {[regexp {\[WARNING STA-[0-9]+\]} $line]} {
    fail "$mode: $line"
  }
}
# Inputs without a delay are left out: the asynchronous resets carry only a
# set_max_delay, and their registers' endpoints are checked all the same.
sta::with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_log \n] {
  if {[string match Warning* $line] || [string match Error* $line]} {
    set heading $line
    fail "$mode check_setup: $line"
  } elseif {[string match "  *" $line]} {
    fail "$mode check_setup: $heading: [string trim $line]"
  }
}
puts "Constraints of $mode: read and checked"

# Report slow-corner setup at placement
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set wns [expr {min([sta::worst_slack -max], 0)}]
set tns [sta::total_negative_slack -max]
set report $env(REPORTS)/3_place_timing_$mode.txt
sta::with_output_to_variable paths {
  report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end -digits 3
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
}
set channel [open $report w]
puts $channel [format "mode %s, slow corner: WNS %.3f ns, TNS %.3f ns" $mode $wns $tns]
puts $channel $paths
close $channel
puts [format "Timing of %s: WNS %.3f ns, TNS %.3f ns (%s)" $mode $wns $tns $report]

# The rest holds in every mode, so the functional session checks it
if {$mode ne "func"} {
  if {[llength $failures] > 0} {
    puts "Placed design checks ($mode): [llength $failures] failures"
    exit 1
  }
  puts "Placed design checks ($mode): all passed"
  exit 0
}

# Check that no constraint in the flow's logs matched nothing
set sdc_pattern {\[WARNING STA-[0-9]+\] .*(not found|does nothing)}
set logs [glob -nocomplain $env(LOGS)/*.log]
if {[llength $logs] == 0} {
  fail "no flow logs in $env(LOGS)"
}
foreach log $logs {
  set channel [open $log]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp $sdc_pattern $line]} {
      fail "[file tail $log]:$line_number: $line"
    }
  }
  close $channel
}
puts "Constraint warnings: searched [llength $logs] logs"

# Check that every cell is placed legally
if {[catch {check_placement -verbose} placement_result]} {
  fail "check_placement: $placement_result"
}
puts "Placement: check_placement done"

# Check the macros: inside the core, on the grid, apart, and fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is connected and the grid reaches every cell
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
foreach net {VDD VSS} {
  sta::with_output_to_variable grid_log {
    set grid_status [catch {check_power_grid -net $net} grid_message]
  }
  if {$grid_status != 0} {
    fail "check_power_grid $net: $grid_message"
  }
  foreach line [split $grid_log \n] {
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\]} $line]} {
      fail "check_power_grid $net: $line"
    }
  }
}
puts "Supplies: $open_supplies open pins, VDD and VSS grids checked"

if {[llength $failures] > 0} {
  puts "Placed design checks: [llength $failures] failures"
  exit 1
}
puts "Placed design checks: all passed"
