# ECO on the routed database

source [file join [file dirname [info script]] clock_nets.tcl]

# Read both corners and the final database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(ECO_SOURCE)
set block [ord::get_db_block]
source $env(PLATFORM_DIR)/setRC.tcl
set rules $env(RCX_RULES)
set spef $env(RESULTS_DIR)/eco.spef

# Slack that the ECO judges and repairs to, in ns
set setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists env(ECO_HOLD_MARGIN)] ? $env(ECO_HOLD_MARGIN) : 0.0}]

# Sign-off's extraction gave two long nets 4% more transition than this one
# (0.627 against a limit of 0.6 ns, run route-03), so the ECO repairs every
# net within the flow's slew margin of its limit
set slew_margin $env(SLEW_MARGIN)

# Extract the routed wires and time them against the built tree
proc time_layout {} {
  global rules spef env
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
    source $env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
  read_spef $spef
}

# Return the count of each kind of violation, against the ECO's margins
proc violations {} {
  global setup_margin hold_margin
  set found {}
  dict set found setup [expr {[sta::worst_slack -max] < $setup_margin}]
  dict set found hold [expr {[sta::worst_slack -min] < $hold_margin}]
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  puts [format "Worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew, %d capacitance, %d fanout violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [dict get $found slew] \
    [dict get $found capacitance] [dict get $found fanout]]
  return $found
}

time_layout
set before [violations]

# Return a net's pins as one sorted list
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Note each cell's master and place, and each net's pins, so that the
# touched nets can be found
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {[dict get $before setup]} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $before hold]} {
  repair_timing -hold -hold_margin [expr {max($hold_margin, $env(HOLD_SLACK_MARGIN))}]
}
detailed_placement

# Take the wires off every net whose pins changed or whose cells are new,
# resized or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets touched"

# Write the database unchanged when nothing was repaired
if {[dict size $touched] == 0} {
  puts "ECO: nothing to repair"
  filler_placement $env(FILL_CELLS)
  global_connect
  write_db $env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $env(RESULTS_DIR)/6_1_fill.sdc
  file delete $spef
  exit 0
}

# Give new trunk nets their rule and layers
set trunks {}
foreach net [clock_trunk_nets $block] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
    lappend trunks $net
  }
}
if {[llength $trunks] > 0 && [info exists env(TRUNK_LAYERS_TCL)]} {
  source $env(TRUNK_LAYERS_TCL)
}

# Route the touched nets, then fill the rows again
global_route -end_incremental
detailed_route -output_drc $env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $env(FILL_CELLS)
global_connect
check_placement

# Time the result
time_layout
set left 0
dict for {kind count} [violations] {
  incr left $count
}
if {$left} {
  puts "ECO: violations are left after the repair"
}
write_db $env(RESULTS_DIR)/6_1_fill.odb
write_sdc $env(RESULTS_DIR)/6_1_fill.sdc
file delete $spef
