# Hand-off abstract and parasitics

# Read the final database
read_db $env(DATABASE)
source $env(PLATFORM_DIR)/setRC.tcl
puts "Final layout: $env(DATABASE)"

# Remove the keep-out's routing blockages
# They would close Metal1 to Metal3 over the keep-out in the abstract, where
# the chip must reach its monitor. The database on disk keeps them.
set open_layers {Metal1 Metal2 Metal3}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] ne "NULL" || [[$box getTechLayer] getName] ni $open_layers} continue
  set keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts [format "Keep-out on %s: (%.2f, %.2f) to (%.2f, %.2f)" [[$box getTechLayer] getName] {*}$keep_out]
  odb::dbObstruction_destroy $obstruction
}
if {![llength $keep_out]} {
  puts "FAIL: no routing blockage of the keep-out in $env(DATABASE)"
  exit 1
}

# Write the abstract under the generator's own first line
set lef $env(VIEWS)/$env(TOP).lef
write_abstract_lef $lef
set channel [open $lef]
set text [read $channel]
close $channel
regsub {^#[^\n]*\n} $text "" text
set channel [open $lef w]
puts $channel "# $env(HEADER)"
puts -nonewline $channel $text
close $channel
puts "Abstract: $lef"

# Check that the abstract leaves the keep-out open on Metal1 to Metal3
lassign $keep_out x0 y0 x1 y1
set layer ""
set in_obstructions 0
set blocked 0
foreach line [split $text \n] {
  set words [string map {";" ""} [string trim $line]]
  switch -- [lindex $words 0] {
    OBS {
      set in_obstructions 1
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      lassign [lrange $words 1 4] a0 b0 a1 b1
      if {$in_obstructions && $layer in $open_layers && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
        puts "FAIL: $layer obstruction ($a0, $b0) to ($a1, $b1) lies over the keep-out"
        incr blocked
      }
    }
  }
}
if {$blocked} {
  exit 1
}
puts "Abstract: keep-out open on [join $open_layers {, }]"

# Extract and write the nominal parasitics
# The flow's wire settings give a via cut 2 ohm, which left every net's
# resistance at about a tenth of sign-off's. The cuts take sign-off's
# resistances instead, so that each corner's parasitics match the ones it
# times with.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF)
puts "Parasitics at nominal: $env(SPEF)"
