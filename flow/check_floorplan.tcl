# Floorplan and scan check

set failures {}

# Record a miss and go on with the other checks
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Targets
set frozen_die {2081.76 1598.94}
set utilization_floor 50.0
set utilization_ceiling [expr {[info exists env(UTILIZATION_CEILING)] ? $env(UTILIZATION_CEILING) : 60.0}]
set keepout_size 150.0
set chain_count 4
set chain_spread 3
set signal_pin_count 189
set top_layer TopMetal1
set sync_first_stage {*.stage1[[.$]*}
set expected_macros {
  *u_lane0*u_acc*u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_lane1*u_acc*u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_lane2*u_acc*u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_lane3*u_acc*u_macro RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_bank0*u_macro RM_IHPSG13_2P_512x16_c2_bm_bist
  *u_bank1*u_macro RM_IHPSG13_2P_512x16_c2_bm_bist
  *u_bank2*u_macro RM_IHPSG13_2P_512x16_c2_bm_bist
  *u_bank3*u_macro RM_IHPSG13_2P_512x16_c2_bm_bist
}
set pin_sides {
  rx_* west
  can_* east
  rep_* north
  dly_* north
  * south
}
set pin_order {
  west Metal3 18.06 {rx_valid rx_i* rx_q*}
  east Metal3 18.06 {can_valid can_i* can_q*}
  north Metal2 12.96 {rep_valid rep_ready rep_i* rep_q* dly_valid dly_value*}
  south Metal2 6.72 {rst_n test_mode scan_en scan_in* scan_out*
    presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}
}

# Read the layout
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Layout: $env(DEF)"

# Return the area shared by two boxes in square microns
proc shared_area {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  global dbu
  set width [expr {min($a_x1, $b_x1) - max($a_x0, $b_x0)}]
  set height [expr {min($a_y1, $b_y1) - max($a_y0, $b_y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# Read the flow settings that the layout must follow
set settings {}
set channel [open $env(CONFIG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "$env(CONFIG) sets no $name"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "the router's top layer is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
puts "Settings: top routing layer [dict get $settings MAX_ROUTING_LAYER]"

# Utilization: every cell of the placed netlist and the macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: %.1f um2 of cells and %.1f um2 of macros over %.1f um2 is %.2f%%" \
  $cell_area $macro_area $core_area $utilization]
if {$utilization < $utilization_floor || $utilization > $utilization_ceiling} {
  fail [format "utilization %.2f%% lies outside %.0f%% to %.0f%%" \
    $utilization $utilization_floor $utilization_ceiling]
}

# Outline frozen with the RTL
set die_size [list [format %.2f [expr {double([$die dx]) / $dbu}]] [format %.2f [expr {double([$die dy]) / $dbu}]]]
if {$die_size ne $frozen_die} {
  fail "the die is [join $die_size { x }] um, not the frozen outline [join $frozen_die { x }] um"
}
puts "Outline: [join $die_size { x }] um"
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.3) > 0.01} {
  fail [format "the die is %.3f:1, not 1.3:1" $aspect]
}

# Return the shapes of a supply wire or via as layer and box
proc sbox_shapes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# Keep-out: centred at a third of the die's width and half its height
set half [expr {round($keepout_size / 2.0 * $dbu)}]
set keepout_cx [expr {round([$die dx] / 3.0)}]
set keepout_cy [expr {round([$die dy] / 2.0)}]
set keepout [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] \
  [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]]
set keepout_area [expr {$keepout_size * $keepout_size}]
set grid_slack [expr {0.01 * $dbu}]
proc covers_keepout {x0 y0 x1 y1} {
  global keepout grid_slack
  lassign $keepout kx0 ky0 kx1 ky1
  return [expr {$x0 <= $kx0 + $grid_slack && $y0 <= $ky0 + $grid_slack
    && $x1 >= $kx1 - $grid_slack && $y1 >= $ky1 - $grid_slack}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no hard placement blockage covers the keep-out"
}

# The placed design keeps cells and Metal1 to Metal3 out of the keep-out.
# The final layout keeps every layer out, up to the top routing layer
# (KEEPOUT_RULE=all), while the placed design's TopMetal1 straps still
# cross it.
set keepout_rule [expr {[info exists env(KEEPOUT_RULE)] ? $env(KEEPOUT_RULE) : "lower"}]
if {$keepout_rule ni {lower all}} {
  fail "KEEPOUT_RULE is $keepout_rule, not lower or all"
}
set keepout_levels [expr {$keepout_rule eq "all" ? [[$tech findLayer $top_layer] getRoutingLevel] : 3}]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $keepout_levels} continue
  if {[$layer getName] ni $blocked_layers} {
    fail "no [$layer getName] routing blockage covers the keep-out"
  }
}
set keepout_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[shared_area {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
    incr keepout_cells
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[shared_area {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
    fail "row [$row getName] runs through the keep-out"
  }
}
set keepout_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach shape [sbox_shapes $sbox] {
        lassign $shape layer x0 y0 x1 y1
        if {$keepout_rule ne "all" && ([$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 3)} continue
        if {[shared_area {*}$keepout $x0 $y0 $x1 $y1] > 0} {
          incr keepout_shapes
          fail "[$net getName] has a [$layer getName] shape in the keep-out"
        }
      }
    }
  }
}
puts [format "Keep-out: (%.2f, %.2f) to (%.2f, %.2f), %d cells, %d %ssupply shapes" \
  {*}[lmap value $keepout {expr {double($value) / $dbu}}] $keepout_cells $keepout_shapes \
  [expr {$keepout_rule eq "all" ? "" : "lower-metal "}]]

# Under the full rule, no wire, via or pin of any net either
if {$keepout_rule eq "all"} {
  set wire_shapes 0
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[shared_area {*}$keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] == 0} continue
        incr wire_shapes
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          fail "[$net getName] has a via [$via getName] in the keep-out"
        } else {
          fail "[$net getName] has a [[$shape getTechLayer] getName] wire in the keep-out"
        }
      }
    }
  }
  set pin_shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[shared_area {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
          incr pin_shapes
          fail "pin [$bterm getName] has a [[$box getTechLayer] getName] shape in the keep-out"
        }
      }
    }
  }
  puts "Keep-out: $wire_shapes wire and via shapes, $pin_shapes pin shapes on every layer"
}

# Pins: each on its own edge, none on TopMetal2
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name has no shape"
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} break
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
      if {$edge ne $side} {
        fail "pin $name is on the $edge edge, not $side"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$pin_count != $signal_pin_count} {
  fail "$pin_count signal pins, not $signal_pin_count"
}
puts "Pins: $pin_count signal pins checked"

# Pin order: each edge's buses in the listed order and each bus by bit, west
# to east or south to north, on the edge's layer and no closer than its pitch
set pitch_slack [expr {0.005 * $dbu}]
foreach {edge layer pitch patterns} $pin_order {
  set ordered {}
  foreach pattern $patterns {
    set keyed {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set bit -1
      regexp {\[([0-9]+)\]$} [$bterm getName] -> bit
      lappend keyed [list $bit $bterm]
    }
    if {[llength $keyed] == 0} {
      fail "no pin matches $pattern"
    }
    foreach item [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $item 1]
    }
  }
  set previous ""
  set closest ""
  foreach bterm $ordered {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} continue
    set box [$bpin getBBox]
    set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[[lindex [$bpin getBoxes] 0] getTechLayer] ne [$tech findLayer $layer]} {
      fail "pin [$bterm getName] is not on $layer"
    }
    if {$previous ne ""} {
      lassign $previous previous_name previous_along
      set gap [expr {$along - $previous_along}]
      if {$gap <= 0} {
        fail "pin [$bterm getName] lies before $previous_name on the $edge edge"
      } elseif {$gap < $pitch * $dbu - $pitch_slack} {
        fail [format "pins %s and %s are %.2f um apart, under the %s pitch of %.2f um" \
          $previous_name [$bterm getName] [expr {double($gap) / $dbu}] $edge $pitch]
      }
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
    }
    set previous [list [$bterm getName] $along]
  }
  if {$closest ne ""} {
    puts [format "Pins %s: %d in order, closest %.2f um apart (pitch %.2f um)" $edge \
      [llength $ordered] [expr {double($closest) / $dbu}] $pitch]
  }
}

# Macros: all present, never turned by 90 degrees, pins facing the middle
set placed_macros {}
foreach {pattern master_name} $expected_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$pattern on $master_name matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  lappend placed_macros $inst
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is turned by 90 degrees ($orient)"
    continue
  }
  # The pins lie on the south edge of the unturned macro
  set pins_north [expr {$orient in {MX R180}}]
  set below_middle [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]}]
  if {$pins_north != $below_middle} {
    fail "macro [$inst getName] ($orient) turns its pins away from the middle of the die"
  }
  puts [format "Macro %s: %s at (%.2f, %.2f), pins %s" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {$pins_north ? "north" : "south"}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
    fail "macro [$inst getName] is not in the floorplan's list"
  }
}

# The clock enters under the gap between accumulators 0 and 1
set clock_pin [$block findBTerm clk]
set south_macros [lsort -integer -index 1 [lmap inst $placed_macros {
  if {[[$inst getBBox] yMin] > [$core yMin] + $grid_slack} continue
  list $inst [[$inst getBBox] xMin]
}]]
if {$clock_pin ne "NULL" && [llength $south_macros] >= 2} {
  set gap_x0 [[[lindex $south_macros 0 0] getBBox] xMax]
  set gap_x1 [[[lindex $south_macros 1 0] getBBox] xMin]
  set clock_box [[lindex [$clock_pin getBPins] 0] getBBox]
  if {[$clock_box xMin] < $gap_x0 || [$clock_box xMax] > $gap_x1} {
    fail "clk is not under the gap between the south macros"
  }
} else {
  fail "clk or the south macro row is missing"
}

# Nothing of the block on the chip's layers above the top routing layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach shape [sbox_shapes $sbox] {
        set layer [lindex $shape 0]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          fail "[$net getName] has a shape on [$layer getName]"
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    fail "an obstruction lies on [$layer getName]"
  }
}
puts "Layers: nothing above $top_layer"

# Return the port that clocks a pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Return the scan inputs, lockup latches and scan outputs that a net reaches
# through the buffers and inverters of repair, each with its inversion count
proc scan_loads {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend loads [list lockup $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  return $loads
}

# Scan chains: traced from each scan input to its scan output
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last ""
  set last_clock ""
  set crossed 0
  set inverted 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object parity
    incr inverted [expr {$parity % 2}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set crossed 1
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "lockup latch [$object getName] drives nothing"
        break
      }
      continue
    }
    set clock [clock_port [$object findITerm CLK]]
    if {$last_clock ne "" && $clock ne $last_clock && !$crossed} {
      fail "chain $chain goes from $last_clock to $clock at [$object getName] with no lockup latch"
    }
    set crossed 0
    set last_clock $clock
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      fail "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  lappend lengths $length
  incr chained $length
  puts "Chain $chain: $length flops, $inverted inverting links"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] is no scan flop"
  }
}
if {$chained != $scan_flops} {
  fail "the chains hold $chained of $scan_flops scan flops"
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $chain_spread} {
    fail "chain lengths $lengths differ by $spread flops"
  }
}

if {[llength $failures] > 0} {
  puts "Floorplan check: [llength $failures] misses"
  exit 1
}
puts "Floorplan check: all passed"
