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

# tester skew between the clock pins
# The chip may bring the clk and pclk edges to the block's pins up to 0.3 ns
# apart in either order, so the paths between the two clocks carry that skew
# on top of the uncertainty above. The capture timing check applies the skew
# at the pins instead and sets CAPTURE_PIN_SKEW to leave it out here.
if {![info exists ::CAPTURE_PIN_SKEW]} {
  foreach {from to} {clk pclk pclk clk} {
    set_clock_uncertainty -setup 0.56 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.35 -from [get_clocks $from] -to [get_clocks $to]
  }
}

# test controls
# The scan multiplexers select the functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pcec_interfaces.sdc]

# resets
# test_mode takes each reset port to the flops of its own domain without the
# synchronizer, so the tester releases it between 20 and 30 ns after the
# rising edge of its clock at the block's registers (doc/interface.rst, Test
# mode), and recovery and removal are timed from the port. The reset trees
# take up to 6 ns at the slow corner.
set_input_delay {*}$clk_reference -max 30.0 [get_ports rst_n]
set_input_delay {*}$clk_reference -min 20.0 [get_ports rst_n]
set_input_delay {*}$pclk_reference -max 30.0 [get_ports presetn]
set_input_delay {*}$pclk_reference -min 20.0 [get_ports presetn]
