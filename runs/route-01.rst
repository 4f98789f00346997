route-01: trunk layers and the scan enable tree
===============================================

The first routed layout met timing and routed without violations, but the
clock trunk report found 235 of 361 trunk nets off the rule. The router's
clock layer range covers only nets that reach no register or clock gate, so
trunk nets feeding clock gates went to TopMetal1 (up to 165 um a segment),
and the short nets from a clock gate to its buffer, which stay inside one
routing cell, stayed on Metal2 and Metal3::

  FAIL: clknet_leaf_0_clk: 164.60 um of TopMetal1 at (659.56, 828.26), off the trunk layers
  Clock trunk check: 235 of 361 nets off rule, 530 findings

Each trunk net is now held to Metal4 and Metal5 one by one before global
routing, and all 361 nets are on the rule. Setup slack at the slow corner
after routing moved from +0.412 ns to +0.380 ns.

Global routing with the capacity of Metal2 cut by 0.65 left one overflow at
the pin edge of replica bank 0. At 0.5 it routes with none.

Sign-off's electrical check then found 42 scan enable pins with a slew of up
to 1.47 ns at the slow corner, on a ``sg13g2_buf_1`` that drove 7 pins over
1.2 mm of wire. Case analysis holds ``scan_en`` constant in both modes, so the
flow's repair never saw the tree. ``scan_en`` is now left free from the clock
tree on, and the routed stage check counts slew violations with it free.

==========  ========================  ===================  ==================
run         trunk nets off the rule   scan enable slew     setup slack (slow)
==========  ========================  ===================  ==================
first       235 of 361                1.473 ns (42 pins)   +0.412 ns
now         0 of 361                  within 0.6 ns        +0.440 ns
==========  ========================  ===================  ==================

Setup slack is the flow's, after detailed routing. Sign-off's placement,
routing, antenna, slack, electrical and clock checks then all passed on the
final DEF::

  figures: setup_slack_ns=0.44411 hold_slack_ns=0.060264 clock_latency_ns=1.907
  clock_skew_ns=0.21525 port_skew_ns=0.10735 clock_slew_ps=79.281 router_violations=0
  SIGNOFF PARTIAL pcec (not signed off): 6 passed; not run: ...

The DRC and LVS decks, IR drop and the netlist checks were not run on this
layout.
