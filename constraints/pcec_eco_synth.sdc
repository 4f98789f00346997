# pcec synthesis of functional ECO cones

# The cones of a functional ECO are placed in fill space beside their
# registers, without timing-driven placement. Synthesized to the clock, the
# walk decision's compare chain of release 1.4 came out 0.49 ns short after
# the ECO, and 0.09 ns over it with 1 ns of extra margin. Their synthesis
# therefore aims 1.5 ns short of the clock.
source [file join [file dirname [info script]] pcec_func.sdc]
set_clock_uncertainty -setup 1.76 [get_clocks clk]
