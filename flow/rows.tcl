# Rows

source [file join [file dirname [info script]] geometry.tcl]

# Cut the rows under the macros
cut_rows

# Remove every row segment that touches the keep-out, so that no Metal1 rail
# runs through it
set keepout [odb::Rect]
$keepout init [fp::dbu $fp::keepout_x0] [fp::dbu $fp::keepout_y0] \
  [fp::dbu $fp::keepout_x1] [fp::dbu $fp::keepout_y1]
set removed 0
foreach row [$fp::block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
  if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_w [$site getWidth]
  set y [$box yMin]
  set west_sites [expr {([$keepout xMin] - [$box xMin]) / $site_w}]
  set east_x [expr {[$box xMin] + int(ceil(double([$keepout xMax] - [$box xMin]) / $site_w)) * $site_w}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_w}]
  set west_x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $fp::block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $site_w
  }
  if {$east_sites > 0} {
    odb::dbRow_create $fp::block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_w
  }
  incr removed
}
puts "Rows cut at the keep-out: $removed"
