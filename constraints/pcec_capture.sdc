# pcec scan capture mode

# clocks
# Capture takes its pulses from the same 25 MHz tester clock as shift, with
# one waveform on both ports. The paths between clk and pclk, which the
# functional mode bounds as crossings, are single-cycle paths here and are
# timed as such, so no exception covers them.
create_clock -name clk -period 40.000 [get_ports clk]
create_clock -name pclk -period 40.000 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# The scan multiplexers select the functional inputs. Both resets stay
# inactive, as in shift, because test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] pcec_interfaces.sdc]
