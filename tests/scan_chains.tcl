# Scan chains of a netlist

if {$argc < 2 || $argc > 3} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST PLUSARG_FILE ?ORDER_FILE?"
  exit 2
}
lassign $argv netlist plusarg_file order_file
set chain_count 4
set output_pins {Q X Y GCLK L_HI L_LO}

# Read the cell instances and their pin connections
set handle [open $netlist]
set text [read $handle]
close $handle
set flop_total 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
    continue
  }
  set instance [string trim $instance]
  set cell_of($instance) $cell
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    set net_of($instance,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $instance $pin]
    }
  }
  if {[string match sg13g2_sdfrbpq_* $cell]} {
    incr flop_total
  }
}
puts "Read [array size cell_of] cells, $flop_total scan flops, from $netlist"

# Trace each chain back from its scan output
set failures 0
set plusargs {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops 0
  set latches 0
  set inverters 0
  set problem ""
  set order($chain) {}
  while {1} {
    if {![info exists driver($net)]} {
      if {$net ne "scan_in\[$chain\]"} {
        set problem "starts at $net, which is not scan_in\[$chain\]"
      }
      break
    }
    lassign $driver($net) instance pin
    if {[info exists seen($instance)]} {
      set problem "passes through $instance twice"
      break
    }
    set seen($instance) $chain
    set cell $cell_of($instance)
    switch -glob -- $cell {
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set input A
      }
      sg13g2_inv_* {
        incr inverters
        set input A
      }
      sg13g2_sdfrbpq_* {
        incr flops
        set order($chain) [linsert $order($chain) 0 $instance]
        set input SCD
      }
      sg13g2_dllrq_* {
        incr latches
        set input D
      }
      default {
        set problem "passes through $instance ($cell)"
        break
      }
    }
    if {![info exists net_of($instance,$input)]} {
      set problem "stops at $instance, whose $input is not connected"
      break
    }
    set net $net_of($instance,$input)
  }
  if {$problem ne ""} {
    puts "FAIL chain $chain $problem"
    incr failures
    continue
  }

  # A lockup latch is open in the low phase of its clock, so it adds no stage
  set invert [expr {$inverters % 2}]
  puts "Chain $chain: $flops flops, $latches lockup latches, $inverters inverters, length $flops"
  lappend plusargs "+chain${chain}_length=$flops" "+chain${chain}_invert=$invert"
  incr chained $flops
}

if {$failures == 0 && $chained != $flop_total} {
  puts "FAIL the chains hold $chained of $flop_total scan flops"
  incr failures
}
if {$failures > 0} {
  puts "Scan chain trace: FAIL"
  exit 1
}

# Write the lengths for the testbench
set handle [open $plusarg_file w]
puts $handle [join $plusargs "\n"]
close $handle

# Write the flops in shift order, for the tests that break a chain
if {$order_file ne ""} {
  set handle [open $order_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach instance $order($chain) {
      puts $handle "$chain [incr position] $instance"
    }
  }
  close $handle
}
puts "Scan chain trace: all $chained flops in $chain_count chains"
