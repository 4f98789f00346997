# pcec scan shift mode

# clocks
# Both clocks run from the tester at 25 MHz with one waveform and are timed
# together, because a chain crosses from one to the other through a lockup latch.
create_clock -name clk -period 40.000 [get_ports clk]
create_clock -name pclk -period 40.000 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Shift holds both resets inactive, because the synchronizers are bypassed and
# the ports reach every flop's reset pin directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] pcec_interfaces.sdc]
