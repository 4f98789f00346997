# Clock tree preparation

# Take the SRAM clock pins off the clock nets that they share with
# registers. The tree builder would give those SRAMs a tree of their own,
# clocked up to 0.8 ns ahead of the registers, so they are hung on the
# register tree after it is built (cts_post.tcl). An SRAM alone on a clock
# gate of its own stays, and the builder balances that gate's branch
# against the registers. Taken off, its gate would be balanced as a sink
# and the SRAM clocked 0.7 ns after the registers at its pins.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set shared 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      set shared 1
    }
  }
  if {!$shared} continue
  lappend ::sram_clock_pins [list $iterm [get_full_name [lindex [get_property $pin clocks] 0]] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock nets: [llength $::sram_clock_pins]"
