# Pin table by interface

set interfaces {
  {received samples} {rx_*}
  {cancelled samples} {can_*}
  {replica} {rep_*}
  {delay request} {dly_*}
  {APB} {psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}
  {scan} {scan_* test_mode}
  {clocks and resets} {clk rst_n pclk presetn}
}
set single_pins {clk rst_n pclk presetn}

# Read the final database
read_db $env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the edge that a pin box touches
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Format a length in um with a thousands separator
proc um {value} {
  set text [format %.2f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# Collect each signal pin's edge, layer and centre
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set entry [list [edge_of $box] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] [expr {[$box getDY] >= [$die dy]}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies $name $entry
      } else {
        dict set pins $name $entry
      }
    }
  }
}

# Tabulate the signal pins by interface, edge and layer
set rows {}
set placed {}
foreach {label patterns} $interfaces {
  set groups {}
  dict for {name entry} $pins {
    set base [regsub {\[\d+\]$} $name ""]
    foreach pattern $patterns {
      if {[string match $pattern $base] && $name ni $placed} {
        lappend placed $name
        lassign $entry edge layer x y
        dict lappend groups [list $edge $layer] [expr {$edge in {west east} ? $y : $x}]
      }
    }
  }
  dict for {key positions} $groups {
    lassign $key edge layer
    set positions [lsort -real $positions]
    set gaps {}
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      lappend gaps [expr {$b - $a}]
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    if {[llength $gaps]} {
      set gaps [lsort -real $gaps]
      set pitch "[um [lindex $gaps 0]] min, [um [lindex $gaps [expr {[llength $gaps] / 2}]]] median"
      set span "$axis [um [lindex $positions 0]] to [um [lindex $positions end]]"
    } else {
      set pitch "--"
      set span "$axis [um [lindex $positions 0]]"
    }
    lappend rows [list $label [llength $positions] $edge $layer $span $pitch]
  }
}
set unplaced [lmap name [dict keys $pins] {expr {$name in $placed ? [continue] : $name}}]
if {[llength $unplaced]} {
  puts "FAIL: pins of no interface: $unplaced"
  exit 1
}

# Print a line, and keep it for the table file
set report {}
proc emit {line} {
  global report
  lappend report $line
  puts $line
}

# Print a table of rows with a heading
proc print_table {heading rows} {
  set widths [lmap column $heading {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  emit $rule
  emit [string trimright [join [lmap width $widths cell $heading {format "%-*s" $width $cell}] "  "]]
  emit $rule
  foreach row $rows {
    emit [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  emit $rule
  emit ""
}

emit "Pins of [$block getName] in [file tail $env(DATABASE)], die [um [expr {[$die dx] / double($dbu)}]] x [um [expr {[$die dy] / double($dbu)}]] um"
emit ""
print_table {interface pins edge layer "span (um)" "pitch (um)"} $rows

# Clock and reset pins one by one
set rows {}
foreach name $single_pins {
  lassign [dict get $pins $name] edge layer x y
  lappend rows [list $name $edge $layer "([um $x], [um $y])"]
}
print_table {pin edge layer "centre (um)"} $rows

# Supply straps
# Only full-height shapes count as straps. The short pieces at the die edges
# and over the macro gaps are listed by number.
set rows {}
dict for {name entries} $supplies {
  set straps [lsearch -all -inline -index 5 $entries 1]
  set layers [lsort -unique [lmap entry $straps {lindex $entry 1}]]
  set xs [lsort -real -unique [lmap entry $straps {lindex $entry 2}]]
  set widths [lsort -real -unique [lmap entry $straps {lindex $entry 4}]]
  set gaps [lsort -real [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]]
  set pitch [expr {[llength $gaps] ? "[um [lindex $gaps 0]] to [um [lindex $gaps end]]" : "--"}]
  lappend rows [list $name [join $layers ", "] [llength $xs] [join [lmap width $widths {um $width}] ", "] \
    $pitch "x [um [lindex $xs 0]] to [um [lindex $xs end]]" [expr {[llength $entries] - [llength $straps]}]]
}
print_table {pin layer straps "width (um)" "pitch (um)" "span (um)" "other shapes"} $rows

# Write the table file
if {[info exists env(TABLE)]} {
  set channel [open $env(TABLE) w]
  puts $channel [join $report \n]
  close $channel
}
