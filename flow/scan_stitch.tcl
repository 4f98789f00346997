# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set band_count 24
set lockup_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set tie_master [$db findMaster sg13g2_tiehi]

# A chain must not end on the first stage of a synchronizer (pcec_sync and
# pcec_reset_sync name it stage1), since that stage would then drive an output
# port besides its second stage, which the crossing check rejects.
set sync_first_stage {*.stage1[[.$]*}

# Return the port that clocks a pin, through buffers and clock gates
proc scan_clock_port {iterm} {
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

# Return the net on an output pin, making one if the pin is open
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# Sort flops along a serpentine through horizontal bands of the die
proc scan_serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Group the scan flops by clock
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend domain_flops $port $inst
}
set band_height [expr {[[$block getDieArea] dy] / $band_count}]
set core_flops [scan_serpentine [dict get $domain_flops clk] $band_height]
set apb_flops [scan_serpentine [dict get $domain_flops pclk] $band_height]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "Scan flops: [llength $core_flops] on clk, [llength $apb_flops] on pclk"
set length [expr {int(ceil(double($total) / $chain_count))}]
if {[llength $apb_flops] > $length} {
  utl::error FLW 922 "the pclk flops ([llength $apb_flops]) exceed one chain of $length"
}

# Cut the clk flops into chains. The last chain starts with the pclk segment
# and crosses into clk through a lockup latch.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - 1} {
    set end [expr {$start + $length - 1}]
    lappend chains [lrange $core_flops $start $end]
    set start [expr {$end + 1}]
  } else {
    lappend chains [concat $apb_flops [lrange $core_flops $start end]]
  }
}

# Move a synchronizer's first stage away from the end of a chain
set balanced {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $flops $index] getName]]} break
  }
  if {$index != $last} {
    set keep [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $keep
  }
  lappend balanced $flops
}
set chains $balanced

# Connect each chain from scan_in to scan_out
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 923 "scan port of chain $chain is missing"
  }
  if {[$in_term getNet] eq "NULL"} {
    $in_term connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous_net [$in_term getNet]
  set previous_clock ""
  set lockups 0
  foreach inst $flops {
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain\_$lockups"]
      # Name the nets apart from their cells: a netlist cannot hold a wire and a
      # cell of one name.
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain\_$lockups\_net"]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_net"]
      [$lockup findITerm Q] connect $previous_net
      lassign [$previous_inst getLocation] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [scan_output_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Replace the constant on scan_out, which only a tie cell or a buffer behind
  # one may drive, with a buffer from the last flop
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set tie ""
    switch -glob [[$driver getMaster] getName] {
      sg13g2_tie* {
        set tie $driver
      }
      sg13g2_buf_* {
        set input_net [[$driver findITerm A] getNet]
        foreach input_iterm [$input_net getITerms] {
          if {[$input_iterm isOutputSignal] && [string match sg13g2_tie* [[[$input_iterm getInst] getMaster] getName]]} {
            set tie [$input_iterm getInst]
          }
        }
        if {$tie eq ""} {
          utl::error FLW 924 "scan_out\[$chain\] is driven by [$driver getName], which no tie cell feeds"
        }
        odb::dbInst_destroy $driver
        if {[llength [$input_net getITerms]] > 1} {
          set tie ""
        }
      }
      default {
        utl::error FLW 925 "scan_out\[$chain\] is driven by [$driver getName], not by a constant"
      }
    }
    if {$tie ne ""} {
      set tie_net "NULL"
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          set tie_net [$tie_iterm getNet]
        }
      }
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL" && $tie_net ne $out_net && [llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  lassign [$previous_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts [format "Scan chain %d: %d flops, %d lockup latches, ends at %s" \
    $chain [llength $flops] $lockups [$previous_inst getName]]
}

# Tie the new latches, ties and buffers to the supplies
global_connect
