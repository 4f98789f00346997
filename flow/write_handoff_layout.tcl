# Hand-off abstract and parasitics

# Read the final database
read_db $env(DATABASE)
source $env(PLATFORM_DIR)/setRC.tcl
puts "Final layout: $env(DATABASE)"

# Remove the keep-out's routing blockages
# They would close every layer over the keep-out in the abstract, where the
# chip must reach its monitor. The database on disk keeps them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
    set keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keep_out]} {
  puts "FAIL: no routing blockage of the keep-out in $env(DATABASE)"
  exit 1
}
lassign $keep_out x0 y0 x1 y1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] ne "NULL" || [$box xMin] < $x0 || [$box yMin] < $y0 ||
      [$box xMax] > $x1 || [$box yMax] > $y1} continue
  puts [format "Keep-out on %s: (%.2f, %.2f) to (%.2f, %.2f)" [[$box getTechLayer] getName] \
    {*}[lmap value $keep_out {expr {double($value) / $dbu}}]]
  odb::dbObstruction_destroy $obstruction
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
