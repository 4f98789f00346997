# Pin sides

source [file join [file dirname [info script]] geometry.tcl]

set west [list rx_valid rx_i* rx_q*]
set east [list can_valid can_i* can_q*]
set north [list rep_valid rep_i* rep_q* rep_ready dly_valid dly_value*]
set south [list psel penable pwrite paddr* pwdata* prdata* pready pslverr irq \
  test_mode scan_en scan_in* scan_out* rst_n pclk presetn]

# Keep each group off the edges that macros cover, where no wire could
# reach a pin below Metal5.
set east_x0 [format %.2f $fp::east_x]
set die_x1 [format %.2f $fp::die_w]
set die_y1 [format %.2f $fp::die_h]
set_io_pin_constraint -pin_names [get_ports $west] \
  -region left:[format %.2f $fp::middle_y0]-[format %.2f $fp::middle_y1]
set_io_pin_constraint -pin_names [get_ports $east] -region right:*
set_io_pin_constraint -pin_names [get_ports $north] -region top:$east_x0-$die_x1
set_io_pin_constraint -pin_names [get_ports $south] -region bottom:$east_x0-$die_x1

# Bring the clock in under the gap between accumulators 0 and 1, below the trunk
place_pin -pin_name clk -layer Metal2 -location [list $fp::clock_x 0] \
  -pin_size {0.2 2.0} -force_to_die_boundary
