# Hand-off abstract

# Read the final database
read_db $env(DATABASE)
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
