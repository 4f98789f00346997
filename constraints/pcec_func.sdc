# pcec functional mode

# clocks
create_clock -name clk -period 8.620 [get_ports clk]
create_clock -name pclk -period 20.000 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Scan and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pcec_interfaces.sdc]

# clk and pclk crossings
# Every path between the clocks ends at a two-flop synchronizer or at held
# data that a synchronized toggle qualifies. The bound keeps each such path
# within one clk period, so held data settles before its qualifier arrives.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# Both resets assert asynchronously and are released through a reset
# synchronizer, so only a bound on the wire from the port applies.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan lockup latches
# A lockup latch feeds only the scan input of the next flop, which this mode
# never selects, so its path from pclk into clk carries no data here. The
# bound of one pclk period keeps that scan input constrained. The latches
# exist once the chains are stitched.
set lockup_latches [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 20.0 -ignore_clock_latency -from $lockup_latches
}
