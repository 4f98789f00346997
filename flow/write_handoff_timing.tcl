# Hand-off timing view of one mode and corner

# Read the corner's libraries, the final layout and its wires
set corner $env(CORNER)
set mode $env(MODE)
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(DATABASE)
read_spef $env(SPEF)
puts "Mode $mode, corner $corner, layout $env(DATABASE)"

# Read the mode's hand-off constraints without input drivers
# The model would otherwise count the driving cell into every arc. The chip's
# own constraints set the drivers.
set channel [open $env(SDC)]
set commands {}
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  if {![string match "set_driving_cell *" $command]} {
    lappend commands [string trimright $command]
  }
  set command ""
}
close $channel
set sdc $env(VIEWS)/[file tail [file rootname $env(SDC)]]_view.sdc
set channel [open $sdc w]
puts $channel [join $commands \n]
close $channel
read_sdc $sdc
file delete $sdc
read_spef $env(SPEF)

# Take the largest late and the smallest early derate of the constraints
set late_derate 1.0
set early_derate 1.0
foreach command $commands {
  if {![string match "set_timing_derate *" $command]} continue
  if {"-late" in $command} {
    set late_derate [expr {max($late_derate, [lindex $command end])}]
  }
  if {"-early" in $command} {
    set early_derate [expr {min($early_derate, [lindex $command end])}]
  }
}
puts "Derates: late $late_derate, early $early_derate"

# Time scan_en as a signal in the functional view
# It switches between shift and capture while the clocks run, so the chip
# times it into the block. test_mode stays at 0, because it is static for a
# whole test. The shift view keeps both at 1.
foreach port $env(SIGNAL_PORTS) {
  unset_case_analysis [get_ports $port]
}

# Time the reset releases as recovery and removal
# The functional constraints bound the reset wires with a maximum delay only,
# because each reset is released through a synchronizer. The view gives the
# release window at the synchronizer's flops instead, for a chip that
# releases the resets on a clock edge. Capture times the releases at every
# flop that the test-mode bypass reaches, and shift holds both resets.
set reset_ports [get_ports -quiet $env(RESET_PORTS)]
if {[llength $reset_ports]} {
  unset_path_exceptions -from $reset_ports
}

# Write the timing view
set view $env(VIEW)
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $env(TOP) $view

# Check that every path from a reset port is a release
# A reset port without an input delay of its own gets one of 0 against every
# clock, after the view is written. A path from a port that has one may also
# end at a clock gate's enable or cross into the other clock's domain, where
# the capture constraints time it as a single-cycle path.
set own_delays {}
foreach port $reset_ports {
  set own [llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]
  dict set own_delays [get_full_name $port] $own
  if {!$own} {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay $port
    }
  }
}
foreach port $reset_ports {
  set name [get_full_name $port]
  foreach side {max min} check {recovery removal} {
    set kinds {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set role [$end check_role]
      set gate 0
      if {[get_cells -quiet -of_objects $pin] ne ""} {
        set gate [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]
      }
      if {$role eq $check} {
        set kind "$check checks"
      } elseif {[dict get $own_delays $name] && $gate} {
        set kind "clock gate enables"
      } elseif {[dict get $own_delays $name] && [get_name [get_property $end startpoint_clock]] ne \
                  [get_name [get_property $end endpoint_clock]]} {
        set kind "crossings"
      } else {
        puts "FAIL: $name reaches [get_full_name $pin], a $role check, on $side paths"
        file delete $view
        exit 1
      }
      dict incr kinds $kind
    }
    if {![dict exists $kinds "$check checks"]} {
      puts "FAIL: $name reaches no $check check on $side paths"
      file delete $view
      exit 1
    }
    puts "$name: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
  }
}

# Read the view back without the writer's own first line
set channel [open $view]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text "" text

# Name the reset arcs
# The model writer gives every check at an input as setup or hold.
foreach port $reset_ports {
  set start [string first "pin(\"[get_full_name $port]\") \{" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n  \}" $text [expr {$start + 1}]]
  }
  if {$start < 0 || $end < 0} {
    puts "FAIL: no pin group of [get_full_name $port] in $view"
    exit 1
  }
  set group [string range $text $start [expr {$end - 1}]]
  set group [string map {"timing_type : setup_rising" "timing_type : recovery_rising"
    "timing_type : hold_rising" "timing_type : removal_rising"} $group]
  set text [string replace $text $start [expr {$end - 1}] $group]
}

# Derate the delay arcs as the constraints do
# The model writer applies the derates to the setup, hold, recovery and
# removal arcs only. Delays of the late arcs are scaled by the largest late
# derate, which is that of the cells and a little pessimistic for the wires,
# and those of the early arcs, which carry an sdf_cond, by the early derate.
# Transition tables stay as they are.

# Return the index of the brace that closes the group starting at start
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    set next_open [string first "\{" $text [expr {$index + 1}]]
    set next_close [string first "\}" $text [expr {$index + 1}]]
    set index [expr {$next_open >= 0 && $next_open < $next_close ? $next_open : $next_close}]
  }
  error "unbalanced braces after character $start"
}

# Return a table group with its values multiplied by factor
proc scale_values {table factor} {
  regexp {values\((.*)\)} $table -> values
  set scaled [regsub -all {[-0-9.eE+]+} $values "\[format %.6g \[expr {\\0 * $factor}\]\]"]
  return [string map [list $values [subst -nobackslashes -novariables $scaled]] $table]
}

set derated 0
set start [string first "timing() \{" $text]
while {$start >= 0} {
  set end [group_end $text $start]
  set group [string range $text $start $end]
  set type combinational
  regexp {timing_type : (\w+)} $group -> type
  set factor ""
  if {$type in {rising_edge falling_edge combinational max_clock_tree_path}} {
    set factor [expr {[string match "*sdf_cond*" $group] ? $early_derate : $late_derate}]
  } elseif {$type eq "min_clock_tree_path"} {
    set factor $early_derate
  }
  if {$factor ne ""} {
    foreach kind {cell_rise cell_fall} {
      set table_start [string first "$kind\(" $group]
      if {$table_start < 0} continue
      set table_end [group_end $group $table_start]
      set table [scale_values [string range $group $table_start $table_end] $factor]
      set group [string replace $group $table_start $table_end $table]
    }
    set text [string replace $text $start $end $group]
    set end [expr {$start + [string length $group] - 1}]
    incr derated
  }
  set start [string first "timing() \{" $text [expr {$end + 1}]]
}
puts "Derated the delays of $derated arcs"

# Write the view under the generator's own first line
set channel [open $view w]
puts $channel "/* $env(HEADER) */"
puts -nonewline $channel $text
close $channel
puts "Timing view: $view"
