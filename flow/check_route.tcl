# Routed stage checks

set failures {}

# Record a failed check and go on with the others
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read both corners and the stage's database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set stage $env(STAGE)
set mode $env(MODE)
read_db $env(RESULTS)/$stage.odb
set block [ord::get_db_block]
source $env(PLATFORM_DIR)/setRC.tcl

# Take the wires from the global routes, or extract them once routed
set routed [expr {$stage ne "5_1_grt"}]
if {$routed} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $env(REPORTS)/${stage}_$mode.spef
  write_spef $spef
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -global_routing
}

# Report setup and hold at each corner, and the electrical limits
set lines [list "stage $stage, mode $mode"]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack -$side -corner $corner]
    set tns [sta::total_negative_slack -$side -corner $corner]
    lappend lines [format "%-5s %-5s worst slack %7.3f ns  TNS %9.3f ns" $corner $name $worst $tns]
  }
}
lappend lines [format "limits: %d slew, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
set report $env(REPORTS)/${stage}_timing_$mode.txt
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel $paths
close $channel
foreach line $lines {
  puts $line
}
puts "Timing report: $report"

# The rest holds in every mode, so the functional session checks it
if {$mode eq "func"} {

  # Slew on the scan enable tree, which case analysis hides from the limits.
  # Violations that the mode's case analysis shows as well lie on other nets:
  # the limits line above reports them, and the ECO stage repairs them.
  set case_slews [sta::max_slew_violation_count]
  unset_case_analysis [get_ports scan_en]
  set scan_slews [expr {[sta::max_slew_violation_count] - $case_slews}]
  if {$scan_slews > 0} {
    fail "$scan_slews slew violations with scan_en free"
  }
  puts "Slew violations with scan_en free: $scan_slews"

  # Overflow of the global routes, from the stage's log
  set log $env(LOGS)/5_1_grt.log
  if {![file exists $log]} {
    fail "no global route log $log"
  } else {
    set overflow ""
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
        set overflow $total
      }
    }
    close $channel
    if {$overflow eq ""} {
      fail "no overflow figure in $log"
    } elseif {$overflow > 0} {
      fail "global routing overflows by $overflow"
    }
    puts "Global route overflow: $overflow"
  }

  # Every signal net routed
  if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
          fail "net [$net getName] has no wire"
        }
      }
    }
    puts "Unrouted nets: $unrouted"
  }
}

if {[llength $failures] > 0} {
  puts "Routed stage checks ($stage, $mode): [llength $failures] failures"
  exit 1
}
puts "Routed stage checks ($stage, $mode): all passed"
