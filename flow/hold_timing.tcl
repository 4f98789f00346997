# Timing of one mode and corner for the hold ECO

# Read the corner's libraries, the database and its parasitics
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(DATABASE)
set block [ord::get_db_block]
set ::SIGNOFF_ROLE $env(CORNER)
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
if {$env(MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $env(SPEF)
set out [open $env(OUT) w]
puts "Timing $env(MODE) at $env(CORNER): $env(DATABASE), $env(SPEF)"

# Write the worst slacks of the mode
puts $out [format "worst\tsetup\t%.4f" [sta::worst_slack -max]]
puts $out [format "worst\thold\t%.4f" [sta::worst_slack -min]]

# List the hold slack of every endpoint between the clocks
foreach {from to} {clk pclk pclk clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000]
  foreach path $paths {
    puts $out [format "crossing\t%s\t%s>%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] \
      $from $to [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  puts "Crossing $from to $to: [llength $paths] endpoints"
}

# Write the worst setup slack of each crossing direction, which in the
# functional mode is the slack of its set_max_delay bound
foreach {from to} {clk pclk pclk clk} {
  set path [lindex [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1] 0]
  if {$path ne ""} {
    puts $out [format "bound\t%s>%s\t%.4f\t%s\t%s" $from $to [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# List the nets whose worst pin transition passes the threshold of its kind
# Data nets are held to SLEW_THRESHOLD and clock nets to
# CLOCK_SLEW_THRESHOLD.
set listed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set threshold [expr {$type eq "CLOCK" ? $env(CLOCK_SLEW_THRESHOLD) : $env(SLEW_THRESHOLD)}]
  set worst 0.0
  set driver "-"
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    }
  }
  if {$worst > $threshold} {
    puts $out [format "slew\t%s\t%s\t%.4f\t%s\t%.2f" [$net getName] [string tolower $type] $worst $driver \
      [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_corner] max] * 1e15}]]
    incr listed
  }
}
puts "Nets over their transition threshold: $listed"
close $out
