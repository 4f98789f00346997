# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

# Return the ports of each pattern, pattern by pattern and then by bit
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set keyed {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      set bit -1
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend keyed [list $bit $name]
    }
    if {[llength $keyed] == 0} {
      utl::error FLW 941 "no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $keyed] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# Place ports in order along one edge, west to east or south to north. They
# are spread evenly over the span at the largest whole number of the layer's
# tracks that fits them, and centred in it.
proc place_edge {edge layer start end patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin lines step
    set size {0.2 0.72}
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
    set size {0.72 0.2}
  }
  set names [ordered_ports $patterns]
  set count [llength $names]
  set start [expr {round($start * $dbu)}]
  set end [expr {round($end * $dbu)}]
  set tracks [expr {($end - $start) / $count / $step}]
  set pitch [expr {$tracks * $step}]
  set first [expr {$start + ($end - $start - ($count - 1) * $pitch) / 2}]
  set first [expr {$origin + round(double($first - $origin) / $step) * $step}]

  # Give each pin's centre, half its depth inside the die edge
  set die [$block getDieArea]
  set inset [expr {[tcl::mathfunc::max {*}$size] / 2.0}]
  set die_x1 [expr {double([$die xMax]) / $dbu - $inset}]
  set die_y1 [expr {double([$die yMax]) / $dbu - $inset}]
  set index 0
  foreach name $names {
    set along [expr {double($first + $index * $pitch) / $dbu}]
    switch $edge {
      south { set location [list $along $inset] }
      north { set location [list $along $die_y1] }
      west { set location [list $inset $along] }
      east { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "Pins %s: %d on %s from %.2f to %.2f um, pitch %.2f um (%d tracks)" $edge $count \
    $layer [expr {double($first) / $dbu}] [expr {double($first + ($count - 1) * $pitch) / $dbu}] \
    [expr {double($pitch) / $dbu}] $tracks]
  return $names
}

# Place each edge's interfaces, bus by bus. North and south use the east
# region only, since the macros cover the rest of those edges below Metal5.
set placed {}
lappend placed {*}[place_edge west Metal3 $fp::middle_y0 $fp::middle_y1 \
  {rx_valid rx_i* rx_q*}]
lappend placed {*}[place_edge east Metal3 $fp::middle_y0 $fp::middle_y1 \
  {can_valid can_i* can_q*}]
lappend placed {*}[place_edge north Metal2 $fp::east_x $fp::core_x1 \
  {rep_valid rep_ready rep_i* rep_q* dly_valid dly_value*}]
lappend placed {*}[place_edge south Metal2 $fp::east_x $fp::core_x1 \
  {rst_n test_mode scan_en scan_in* scan_out* \
   presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}]

# Bring the clock in under the gap between accumulators 0 and 1, below the trunk
place_pin -pin_name clk -layer Metal2 -location [list $fp::clock_x 0] \
  -pin_size {0.2 2.0} -force_to_die_boundary
lappend placed clk

# Stop on a port that the lists leave out or name twice
set listed {}
foreach name $placed {
  if {[dict exists $listed $name]} {
    utl::error FLW 942 "port $name is listed twice"
  }
  dict set listed $name 1
}
foreach bterm [$fp::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    utl::error FLW 943 "port [$bterm getName] has no place on an edge"
  }
}
