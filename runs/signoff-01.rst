signoff-01: SRAMs on gated clock leaves
=======================================

The first whole sign-off run (configuration of commit ``51245e1``, layout of
``2b478d4``) passed lock, design, size, placement, bench, antenna, slack and
clocks, but the workload failed on the final netlist, which stopped the power
and IR-drop checks::

  ERROR workload: request 3 has dly_value 266, expected 267
  ERROR workload: coarse peak 301, expected 300
  ERROR workload: fine peak 4094, expected 3895
  ERROR workload: cancellation ratio 1.59, at least 56.61 expected

The RTL passed the same run from three random starts, so the netlist differed
from it. The clock-tree stage hangs each SRAM on a copy of the leaf buffer of
the flops at its pins, and six of the eight copies were of leaves behind a
clock gate::

  SRAM u_corr.u_bank0.u_macro: sram_clock_buffer_0 beside its pins, a copy of clkbuf_leaf_1__000481_ (own, 100 um)
  SRAM u_corr.u_lane0.u_acc.u_macro: sram_clock_buffer_4 beside its pins, a copy of clkbuf_leaf_1__000450_ (own, 118 um)

Those SRAMs were then clocked only while the gate of their read-data flops was
open, and writes that fell outside it were lost. The equivalence proof covers
only the placed netlist, before the tree, so it could not see this. The
leaf search now skips every leaf that a clock gate drives, and the run was
repeated from the clock tree. The same run also read a slew of 0.610 ns on two
nets that the flow's extraction had within 0.6 ns, so the flow now repairs
slew to 10% under the limit (``SLEW_MARGIN``).

The run was stopped before gate-level simulation, DRC and LVS, since they
would have judged the faulty layout.
