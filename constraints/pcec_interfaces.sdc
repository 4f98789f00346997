# pcec port budgets and electrical limits

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl

# drivers and loads
set clock_ports [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limits
set_max_transition 0.6 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

# on-chip variation and aging
# The slow corner carries the 7% end-of-life aging on top of 5% OCV, so its
# late cell derate is 1.12. A session that does not name its corner (the
# implementation flow) takes the slow figure, which is pessimistic for hold.
set late_cell_derate 1.12
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE ne "slow"} {
  set late_cell_derate 1.05
}
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# received samples
set clk_reference [at_mean_arrival clk]
set rx_ports [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$clk_reference -max 3.9 $rx_ports
set_input_delay {*}$clk_reference -min 0.0 $rx_ports

# replica
set rep_inputs [get_ports {rep_valid rep_i[*] rep_q[*]}]
set_input_delay {*}$clk_reference -max 4.3 $rep_inputs
set_input_delay {*}$clk_reference -min 0.0 $rep_inputs
set_output_delay {*}$clk_reference -max 3.9 [get_ports rep_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports rep_ready]

# delay request
set dly_ports [get_ports {dly_valid dly_value[*]}]
set_output_delay {*}$clk_reference -max 3.9 $dly_ports
set_output_delay {*}$clk_reference -min 0.0 $dly_ports

# cancelled samples
set can_ports [get_ports {can_valid can_i[*] can_q[*]}]
set_output_delay {*}$clk_reference -max 3.5 $can_ports
set_output_delay {*}$clk_reference -min 0.0 $can_ports

# APB
set pclk_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$pclk_reference -max 9.0 $apb_inputs
set_input_delay {*}$pclk_reference -min 0.0 $apb_inputs
set_output_delay {*}$pclk_reference -max 9.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0 $apb_outputs

# scan
# Chain 3 starts with the pclk flops and crosses into clk through a lockup
# latch, and every chain ends on a clk flop, so scan_in[3] is timed against
# pclk and the other scan ports against clk, at 40% of the clock's period.
set clk_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set pclk_scan_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set pclk_scan_inputs [get_ports {scan_in[3]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_inputs
set_input_delay {*}$pclk_reference -max $pclk_scan_budget $pclk_scan_inputs
set_input_delay {*}$pclk_reference -min 0.0 $pclk_scan_inputs
set_output_delay {*}$clk_reference -max $clk_scan_budget $scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $scan_outputs
