# Hold ECO of the test clock skew

# Read both corners, the routed database and its functional constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(HOLD_SOURCE)
set ::clock_tree_built 1
source $env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file dirname [info script]]
set work $env(RESULTS_DIR)/hold
file delete -force $work
file mkdir $work
puts "Hold ECO on $env(HOLD_SOURCE)"

# Targets
# Each crossing endpoint gets HOLD_TARGET of hold slack at the fast corner
# in capture, where the constraints carry the 0.3 ns tester skew. Data nets
# are repaired to the flow's slew margin below the 0.6 ns limit, and clock
# nets, whose tree stays as it is, must already keep it below 0.35 ns.
set hold_target $env(HOLD_TARGET)
set margin [expr {1.0 - $env(SLEW_MARGIN) / 100.0}]
set ::env(SLEW_THRESHOLD) [expr {0.6 * $margin}]
set ::env(CLOCK_SLEW_THRESHOLD) [expr {0.35 * $margin}]
puts [format "Targets: hold %.3f ns in capture at fast, transition %.3f ns on data and %.3f ns on clock nets" \
  $hold_target $::env(SLEW_THRESHOLD) $::env(CLOCK_SLEW_THRESHOLD)]

# Take the keep-out from its Metal1 routing blockage
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} {
  error "no Metal1 routing blockage of the keep-out in $env(HOLD_SOURCE)"
}
lassign $keepout kx0 ky0 kx1 ky1
proc in_keepout {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Extract as sign-off does, and scale to each corner
# The layout tool's own extraction reads about 4% more capacitance than
# sign-off's in all and differs net by net, so the extraction runs in the
# open tool that sign-off runs, on the DEF, with sign-off's rules and cut
# resistances (flow/extract_rc.tcl).
proc correlated_parasitics {tag} {
  global work flow_dir env
  write_def $work/$tag.def
  set ::env(DEF) $work/$tag.def
  set ::env(SPEF) $work/$tag.spef
  exec $env(EXTRACT_EXE) -no_splash -no_init -threads $env(NUM_CORES) -exit $flow_dir/extract_rc.tcl \
    > $work/${tag}_extract.log 2>@1
  exec python3 $flow_dir/scale_spef.py $work/$tag.spef $work/${tag}_slow.spef=1.12 $work/${tag}_fast.spef=0.88
  file delete $work/$tag.spef $work/$tag.def
}

# Time one mode and corner of a saved database in a session of its own, and
# return its figures
proc time_mode {tag mode corner} {
  global work flow_dir env
  set ::env(DATABASE) $work/$tag.odb
  set ::env(MODE) $mode
  set ::env(CORNER) $corner
  set ::env(LIB_FILES) $env([string toupper $corner]_LIB_FILES)
  set ::env(SDC) $env([string toupper $mode]_SDC_FILE)
  set ::env(SPEF) $work/${tag}_$corner.spef
  set ::env(OUT) $work/${tag}_${mode}_$corner.tsv
  exec $env(OPENROAD_EXE) -exit -no_init -no_splash -threads $env(NUM_CORES) $flow_dir/hold_timing.tcl \
    > $work/${tag}_${mode}_$corner.log 2>@1
  set figures {worst {} crossing {} bound {} slew {}}
  set channel [open $env(OUT)]
  foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst {dict set figures worst [lindex $fields 1] [lindex $fields 2]}
      crossing {dict set figures crossing [lindex $fields 1] [lrange $fields 2 end]}
      bound {dict set figures bound [lindex $fields 1] [lrange $fields 2 end]}
      slew {dict set figures slew [lindex $fields 1] [lrange $fields 2 end]}
      default {error "unread line in $env(OUT): $line"}
    }
  }
  close $channel
  if {[dict size [dict get $figures worst]] != 2} {
    error "no worst slacks in $env(OUT)"
  }
  return $figures
}

# Save the database and time the modes that the ECO judges
proc measure {tag} {
  global work
  write_db $work/$tag.odb
  correlated_parasitics $tag
  set figures {}
  foreach {mode corner} {capture fast capture slow shift fast func slow func fast} {
    dict set figures $mode $corner [time_mode $tag $mode $corner]
  }
  file delete $work/$tag.odb
  return $figures
}
proc worst_line {figures} {
  set line {}
  foreach {mode corner} {capture fast capture slow shift fast func slow func fast} {
    lappend line [format "%s %s setup %.3f hold %.3f" $mode $corner \
      [dict get $figures $mode $corner worst setup] [dict get $figures $mode $corner worst hold]]
  }
  return [join $line ", "]
}

# Return the crossing endpoints short of the hold target, with their deficit
proc short_endpoints {figures} {
  global hold_target
  set short {}
  dict for {pin entry} [dict get $figures capture fast crossing] {
    set slack [lindex $entry 1]
    if {$slack < $hold_target} {
      dict set short $pin [expr {$hold_target - $slack}]
    }
  }
  return $short
}

# Return the data nets over the transition threshold at slow, and stop on
# a clock net, since the tree stays frozen
proc weak_nets {figures} {
  set weak {}
  dict for {name entry} [dict get $figures func slow slew] {
    lassign $entry kind slew driver
    if {$kind eq "clock"} {
      error "clock net $name has [format %.3f $slew] ns of transition at slow"
    }
    dict set weak $name $entry
  }
  return $weak
}

# Return the fill runs of every row, each as its row's y, orientation, first
# and last x, and fill cells
proc fill_runs {} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[llength $run] && [lindex $run 3] == $x0} {
        lset run 3 $x1
        lset run 4 [concat [lindex $run 4] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $y [$inst getOrient] $x0 $x1 [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

# Place a new cell in the fill run nearest to a point, outside the keep-out.
# The fill cells under it are removed, and the run is split around it.
set site [[lindex [$block getRows] 0] getSpacing]
proc place_in_fill {inst px py} {
  global runs site
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  set best_distance ""
  for {set r 0} {$r < [llength $runs]} {incr r} {
    lassign [lindex $runs $r] y orient x0 x1 cells
    if {$x1 - $x0 < $width} continue
    set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    if {[in_keepout $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]} continue
    set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $r $x $y $orient]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no fill run holds [$inst getName]"
  }
  lassign $best r x y orient
  lassign [lindex $runs $r] run_y run_orient run_x0 run_x1 cells
  set west {}
  set east {}
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMax] <= $x} {
      lappend west $cell
    } elseif {[$box xMin] >= $x + $width} {
      lappend east $cell
    } else {
      odb::dbInst_destroy $cell
    }
  }
  set runs [lreplace $runs $r $r]
  if {[llength $west]} {
    lappend runs [list $run_y $run_orient $run_x0 [[[lindex $west end] getBBox] xMax] $west]
  }
  if {[llength $east]} {
    lappend runs [list $run_y $run_orient [[[lindex $east 0] getBBox] xMin] $run_x1 $east]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_distance
}

# Find the database pin of a timing pin name
proc find_iterm {name} {
  global block
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for pin $name"
  }
  return [$inst findITerm $term]
}

# Take a net's wires off, so that the router connects it anew
proc reroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Delay cells by the hold they must add at fast, about 80% of each cell's
# delay into a register's data pin, and two cells in series beyond one
set delay_reach {sg13g2_dlygate4sd1_1 0.06 sg13g2_dlygate4sd2_1 0.095 sg13g2_dlygate4sd3_1 0.215}
proc delay_chain {deficit} {
  global delay_reach
  dict for {master reach} $delay_reach {
    if {$deficit <= $reach} {
      return [list $master]
    }
  }
  set first [dict get $delay_reach sg13g2_dlygate4sd3_1]
  dict for {master reach} $delay_reach {
    if {$deficit <= $first + $reach} {
      return [list sg13g2_dlygate4sd3_1 $master]
    }
  }
  error "no chain of two delay cells adds [format %.3f $deficit] ns"
}

# Put delay cells in front of an endpoint's data pin, beside its register
set changed {}

# Number the new cells on from those of an earlier hold ECO
set counter 0
while {[$block findInst hold_delay_$counter] ne "NULL" || [$block findInst port_buffer_$counter] ne "NULL" ||
       [$block findInst slew_buffer_$counter] ne "NULL"} {
  incr counter
}

proc insert_delay {pin masters} {
  global block db changed counter
  set iterm [find_iterm $pin]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  reroute $net
  $iterm disconnect
  set feed $net
  foreach master $masters {
    set cell [odb::dbInst_create $block [$db findMaster $master] hold_delay_$counter]
    set distance [place_in_fill $cell [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    set out [odb::dbNet_create $block hold_delay_net_$counter]
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $out
    set feed $out
    lappend changed [list [$cell getName] $master "delay for $pin" [um $distance]]
    incr counter
  }
  $iterm connect $feed
}

# Put a buffer between a port and its cells, beside the pin, so that the
# port's wire ends at the buffer and the abstract's arcs carry the rest
proc buffer_port {name} {
  global block db changed counter
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] port_buffer_$counter]
  set distance [place_in_fill $cell [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inner [odb::dbNet_create $block port_buffer_net_$counter]
  reroute $net
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $net
  }
  lappend changed [list [$cell getName] sg13g2_buf_4 "buffer at port $name" [um $distance]]
  incr counter
}

# Buffer a weak net right after its driver
proc buffer_net {name} {
  global block db changed counter
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        buffer_port [$bterm getName]
        return
      }
    }
    error "net $name has no driver to buffer"
  }
  set box [[$driver getInst] getBBox]
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] slew_buffer_$counter]
  set distance [place_in_fill $cell [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  set feed [odb::dbNet_create $block slew_buffer_net_$counter]
  reroute $net
  $driver disconnect
  $driver connect $feed
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  lappend changed [list [$cell getName] sg13g2_buf_4 "drives $name for [[$driver getInst] getName]" [um $distance]]
  incr counter
}

# Note the fill cells, so that the changed ones can be listed
proc fill_cells {} {
  global block
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $fill
}
set fill_before [fill_cells]

# Time the source layout
set start [measure source]
puts "Source: [worst_line $start]"
set short [short_endpoints $start]
set weak [weak_nets $start]
puts "Source: [dict size [dict get $start capture fast crossing]] crossing endpoints, [dict size $short] short of\
  the hold target, [dict size $weak] data nets over the transition threshold"

# Repair in rounds: delay cells at the short endpoints, buffers at the listed
# ports in the first round, and buffers on the weak nets, then route and time
# again
set chains {}
set figures $start
set round 0
set ports $env(BUFFER_PORTS)
while {[dict size $short] > 0 || [dict size $weak] > 0 || ($round == 0 && [llength $ports] > 0)} {
  incr round
  if {$round > $env(HOLD_ROUNDS)} {
    write_db $env(RESULTS_DIR)/hold_unrepaired.odb
    error "[dict size $short] endpoints short of hold and [dict size $weak] weak nets after $env(HOLD_ROUNDS) rounds"
  }
  global_route -start_incremental
  set runs [fill_runs]
  dict for {pin deficit} $short {
    set masters [delay_chain $deficit]
    insert_delay $pin $masters
    dict lappend chains $pin {*}$masters
  }
  if {$round == 1} {
    foreach port $ports {
      buffer_port $port
    }
  }
  dict for {name entry} $weak {
    buffer_net $name
  }
  puts "Round $round: [dict size $short] endpoints delayed, [dict size $weak] nets buffered"
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $env(REPORTS_DIR)/hold_route_drc_$round.rpt -verbose 1
  set figures [measure round$round]
  puts "Round $round: [worst_line $figures]"
  set short [short_endpoints $figures]
  set weak [weak_nets $figures]
}

# Keep every slack that the source met
set broken {}
foreach {mode corner} {capture fast capture slow shift fast func slow func fast} {
  foreach side {setup hold} {
    set before [dict get $start $mode $corner worst $side]
    set after [dict get $figures $mode $corner worst $side]
    if {$after < 0.0 && $after < $before} {
      lappend broken "$mode $side at $corner ([format %.3f $after] ns)"
    }
  }
}
if {[llength $broken]} {
  write_db $env(RESULTS_DIR)/hold_unrepaired.odb
  error "the hold ECO breaks [join $broken {, }]"
}

# Nothing may stand in the keep-out
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "[$inst getName] stands in the keep-out"
  }
}

# Write the report: worst slacks, the crossing bounds, every crossing
# endpoint before and after, the nets repaired and the changed cells
set report [open $env(REPORTS_DIR)/hold_eco.rpt w]
puts $report "Hold ECO on $env(HOLD_SOURCE) in $round rounds"
puts $report "Parasitics: extracted as sign-off extracts them (flow/extract_rc.tcl), capacitance x1.12 at slow and x0.88 at fast"
puts $report [format "Targets: hold %.3f ns in capture at fast with 0.3 ns of skew, transition %.3f ns on data nets at slow" \
  $hold_target $::env(SLEW_THRESHOLD)]
puts $report ""
puts $report [format "%-8s %-8s %10s %10s %10s %10s" mode corner "setup" "hold" "setup" "hold"]
puts $report [format "%-8s %-8s %21s %21s" "" "" "before (ns)" "after (ns)"]
foreach {mode corner} {capture fast capture slow shift fast func slow func fast} {
  puts $report [format "%-8s %-8s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
    [dict get $start $mode $corner worst setup] [dict get $start $mode $corner worst hold] \
    [dict get $figures $mode $corner worst setup] [dict get $figures $mode $corner worst hold]]
}
puts $report ""
puts $report "Functional crossing bounds (set_max_delay), worst setup slack at slow"
dict for {direction entry} [dict get $start func slow bound] {
  lassign $entry slack from to
  lassign [dict get $figures func slow bound $direction] after after_from after_to
  puts $report [format "  %-10s before %.3f ns (%s -> %s), after %.3f ns (%s -> %s)" $direction $slack $from $to \
    $after $after_from $after_to]
}
puts $report ""
puts $report "Data nets over [format %.3f $::env(SLEW_THRESHOLD)] ns at slow before the ECO: [dict size [dict get $start func slow slew]]"
dict for {name entry} [dict get $start func slow slew] {
  lassign $entry kind slew driver capacitance
  puts $report [format "  %-32s %.3f ns %7.1f fF  %s" $name $slew $capacitance $driver]
}
puts $report "Data nets over it after: [dict size [dict get $figures func slow slew]]"
puts $report ""
puts $report "Crossing endpoints, hold slack in capture at fast with 0.3 ns of skew"
puts $report [format "%-64s %-10s %9s %9s  %s" endpoint direction before after "delay cells"]
set total 0
dict for {pin entry} [dict get $start capture fast crossing] {
  lassign $entry direction slack
  set after [lindex [dict get $figures capture fast crossing $pin] 1]
  set cells [expr {[dict exists $chains $pin] ? [join [dict get $chains $pin] " + "] : "-"}]
  puts $report [format "%-64s %-10s %9.3f %9.3f  %s" $pin $direction $slack $after $cells]
}
puts $report ""
puts $report "Changed cells"
set area 0.0
foreach entry $changed {
  lassign $entry name master purpose distance
  set master_area [expr {[[$db findMaster $master] getWidth] * [[$db findMaster $master] getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $master_area}]
  puts $report [format "added    %-24s %-22s %6.1f um away, %s" $name $master $distance $purpose]
}
set fill_after [fill_cells]
set moved {}
dict for {name entry} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $entry} {
    puts $report [format "removed  %-24s %s" $name [lindex $entry 0]]
    lappend moved $name
  }
}
dict for {name entry} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $entry} {
    puts $report [format "added    %-24s %s" $name [lindex $entry 0]]
    lappend moved $name
  }
}
puts $report [format "%d cells added, %.1f um2" [llength $changed] $area]
close $report

# Write the names that the frozen comparison must except
set names [open $env(REPORTS_DIR)/hold_frozen.txt w]
foreach entry $changed {
  puts $names [lindex $entry 0]
}
foreach name [lsort -unique $moved] {
  puts $names $name
}
close $names
puts "Hold ECO: [llength $changed] cells added, [llength [lsort -unique $moved]] fill cells changed"

write_db $env(RESULTS_DIR)/6_1_fill.odb
write_sdc $env(RESULTS_DIR)/6_1_fill.sdc
