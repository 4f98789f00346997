# Clock tree preparation

# Take the SRAM clock pins off the clock nets. The tree builder would give the
# SRAMs a tree of their own, clocked up to 0.8 ns ahead of the registers, so
# they are hung on the register tree after it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend ::sram_clock_pins [list $iterm [get_full_name [lindex [get_property $pin clocks] 0]] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock nets: [llength $::sram_clock_pins]"
