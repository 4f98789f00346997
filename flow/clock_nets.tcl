# Clock trunk nets

# Return whether an instance passes the clock on, that is drives a clock net
proc clock_passes_on {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Return the trunk nets of every clock tree: the clock nets from the root to
# the last buffer level, whose loads all pass the clock on. A net with a
# register or SRAM clock pin among its loads is a leaf.
proc clock_trunk_nets {block} {
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![clock_passes_on [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}
