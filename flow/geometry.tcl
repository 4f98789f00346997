# Floorplan geometry

namespace eval fp {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  # Convert between database units and microns
  proc um {value} {
    return [expr {double($value) / $fp::dbu}]
  }
  proc dbu {value} {
    return [expr {round($value * $fp::dbu)}]
  }

  # Snap a coordinate to the site or row grid of the core
  proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
  }

  variable die_rect [$block getDieArea]
  variable die_w [um [$die_rect dx]]
  variable die_h [um [$die_rect dy]]
  variable core_rect [$block getCoreArea]
  variable core_x0 [um [$core_rect xMin]]
  variable core_y0 [um [$core_rect yMin]]
  variable core_x1 [um [$core_rect xMax]]
  variable core_y1 [um [$core_rect yMax]]

  # Site of the core rows
  variable site [[lindex [$block getRows] 0] getSite]
  variable site_w [um [$site getWidth]]
  variable row_h [um [$site getHeight]]

  # Macros and their spacing
  variable acc_master RM_IHPSG13_2P_512x32_c2_bm_bist
  variable rep_master RM_IHPSG13_2P_512x16_c2_bm_bist
  variable acc_w [um [[[ord::get_db] findMaster $acc_master] getWidth]]
  variable rep_w [um [[[ord::get_db] findMaster $rep_master] getWidth]]
  variable macro_h [um [[[ord::get_db] findMaster $acc_master] getHeight]]

  # The macro rows assume one height for both masters
  if {[um [[[ord::get_db] findMaster $rep_master] getHeight]] != $macro_h} {
    utl::error FLW 905 "$rep_master and $acc_master differ in height"
  }
  variable halo 40.0
  variable lane_channel 120.0
  variable acc_gap 40.0

  # The keep-out sits at a third of the die's width and half its height
  variable keepout_size 150.0
  variable keepout_x0 [expr {round(($die_w / 3.0 - $keepout_size / 2.0) * 100) / 100.0}]
  variable keepout_y0 [expr {round(($die_h / 2.0 - $keepout_size / 2.0) * 100) / 100.0}]
  variable keepout_x1 [expr {$keepout_x0 + $keepout_size}]
  variable keepout_y1 [expr {$keepout_y0 + $keepout_size}]

  # Macro rows, bottom to top
  variable south_y $core_y0
  variable rep_south_y [snap [expr {$core_y0 + $macro_h + $lane_channel}] $core_y0 $row_h]
  variable north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $macro_h) / $row_h) * $row_h}]
  variable rep_north_y [snap [expr {$north_y - $lane_channel - $macro_h}] $core_y0 $row_h]

  # Macro columns: accumulators flush west, replica banks on either side of the keep-out
  variable acc_west_x $core_x0
  variable acc_east_x [snap [expr {$core_x0 + $acc_w + $acc_gap}] $core_x0 $site_w]
  variable rep_west_x [expr {$core_x0 + floor(($keepout_x0 - $rep_w - $core_x0) / $site_w) * $site_w}]
  variable rep_east_x [expr {$core_x0 + ceil(($keepout_x1 - $core_x0) / $site_w) * $site_w}]

  # Middle band between the replica rows, and the east region beside the macros
  variable middle_y0 [expr {$rep_south_y + $macro_h}]
  variable middle_y1 $rep_north_y
  variable east_x [expr {$acc_east_x + $acc_w + $halo}]
  variable clock_x [expr {$core_x0 + $acc_w + ($acc_east_x - $core_x0 - $acc_w) / 2.0}]

  # Placement of each macro: instance pattern, master, x, y, orientation.
  # Mirrored rows (MX) have their pins on the north edge.
  variable macros [list \
    [list *u_lane0*u_acc*u_macro $acc_master $acc_west_x $south_y MX] \
    [list *u_lane1*u_acc*u_macro $acc_master $acc_east_x $south_y MX] \
    [list *u_bank0*u_macro $rep_master $rep_west_x $rep_south_y MX] \
    [list *u_bank1*u_macro $rep_master $rep_east_x $rep_south_y MX] \
    [list *u_bank2*u_macro $rep_master $rep_west_x $rep_north_y R0] \
    [list *u_bank3*u_macro $rep_master $rep_east_x $rep_north_y R0] \
    [list *u_lane2*u_acc*u_macro $acc_master $acc_west_x $north_y R0] \
    [list *u_lane3*u_acc*u_macro $acc_master $acc_east_x $north_y R0]]
}
