cells-01: where the added cells come from
=========================================

Synthesis writes 47,956 standard cells, and the routed layout of route-02
holds 57,253 without its fill cells. ``make cell-classes`` runs
``flow/cell_classes.tcl`` on the final database. It compares the instance
names and masters with the synthesized netlist, sorts every cell that the
flow added by its name and master, and follows each hold buffer through the
added buffers to the pins that it pads. The script exits with 1 when an
expected class is missing or a cell fits no class. It did so on the placed
database and on a copy of the final one with one unnamed buffer added::

  FAIL: no cell of class clock
  FAIL: no cell of class hold
  FAIL: no cell of class fill
  FAIL: spare_buffer_0 (sg13g2_buf_1) fits no class

The layout of route-02 (``build/pcec``, ECO stage):

============================================  ======  ==========
class                                         cells   area (um2)
============================================  ======  ==========
clock tree buffers                            1,091   22,713
hold buffers                                  724     8,375
(SRAM inputs)                                 (591)
(scan shift, ``SCD`` of a flop)               (53)
(synchronizer first stages)                   (0)
(other endpoints)                             (80)
setup repair (rebuffer, remap)                7,199   54,723
slew, capacitance and fanout repair           967     7,878
port buffers                                  141     1,145
tie cells                                     2,239   16,255
scan lockup latch, its tie                    2       36
antenna diode                                 1       5
added in all                                  12,364  111,131
synthesized cells removed                     3,067
synthesized cells resized                     1,702
============================================  ======  ==========

Repair buffers
--------------

Setup, slew and fanout repair added 8,166 cells, two thirds of the total.
In the second run below, 5,383 of them come from the timing-driven global
placement and 2,254 from the repair after the clock tree. The library limits every
net to a fanout of 8, and synthesis leaves nets with up to 5,542 loads.
4,687 of the buffers lie in the trees of nets with more than 8 loads, where
that limit alone needs at least 3,922. ``scan_en`` takes 1,024 buffers for
its 5,542 pins, and the core reset 205 for 1,009. Another 2,993 buffers lie
on nets of 8 loads or fewer, 1,567 of them on nets that span more than
300 um. These buffers follow from the fanout and slew limits and the size of
the die, and no change to the flow scripts removes them without relaxing a
limit. They were left as they are.

Tie cells
---------

1,600 of the tie cells hold one SRAM pin each (BIST and unused port inputs,
200 an SRAM). Sharing one tie among eight neighbouring pins before the clock
tree was tried, and the layout tool split them again at once::

  SRAM tie cells: 1600 before, 208 after sharing
  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1392, moved 0, removed 0 buffers behind them.

The tool keeps one tie on every pin of a block, so the change was dropped.

Hold buffers at the SRAMs
-------------------------

The SRAMs' inputs took 591 of the 724 hold buffers. The accumulators took 94
to 115 each for their 54 driven input pins, the replica banks 39 to 48 for
38. Each SRAM gets a copy of the leaf buffer of its own registers, but only
of an ungated leaf whose registers connect to the SRAM directly. The
accumulators' read registers sit behind clock gates, and their other
registers connect through repair buffers, so these SRAMs fell back to a free
leaf far away and were clocked late::

  SRAM u_corr.u_lane2.u_acc.u_macro: sram_clock_buffer_6 beside its pins, a copy of clkbuf_leaf_36_clk (any, 653 um)
  [INFO RSZ-0046] Found 411 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.730 | -33.052 | u_corr.u_lane0.u_acc.u_macro/B_DIN[24]

``flow/cts_post.tcl`` now finds an SRAM's registers through the buffers and
inverters of repair. Where they sit behind a clock gate, a second copy of
their leaf buffer beside the gate feeds the SRAM's buffer from the gate's
clock input. Every SRAM then takes its own registers' part of the tree, about
one stage ahead of them::

  SRAM u_corr.u_lane2.u_acc.u_macro: sram_clock_buffer_6 beside its pins, a copy of clkbuf_leaf_0__000452_ (own, 31 um), fed from sram_clock_6_gate
  [INFO RSZ-0046] Found 286 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.415 | -10.666 | u_corr.u_bank1.u_macro/A_ADDR[0]

Two other forms were tried and dropped. Feeding the SRAM's buffer straight
from the gate's clock input left 423 hold buffers, but the skew over register
and SRAM clock pins reached 0.572 ns of the 0.6 ns limit, and global routing
failed its check on two slew violations (0.641 ns) on the net of
``acc_rd_addr[6]``, where hold repair had sized a slew buffer down to a delay
cell. Feeding every SRAM one level above its leaf, without the gated case,
saved 15 hold buffers.

Before and after
----------------

Both runs start from the same netlist and placement (after pins-01) and run
to the final database (``make final``). Timing is the flow's stage check in
functional mode, and the skew is that of ``make clock-report`` at the slow
corner.

============================================  ==========  ==========
figure                                        before      after
============================================  ==========  ==========
cells of the layout, fill excluded            57,729      57,453
hold buffers                                  720         478
hold buffers at SRAM inputs                   563         340
setup, slew and fanout repair                 8,690       8,800
design area (um2)                             1,798,735   1,796,055
setup, global routing, slow corner (ns)       +0.331      +0.532
setup, detailed routing, slow corner (ns)     +0.242      +0.488
hold, detailed routing, fast corner (ns)      +0.052      +0.033
``clk`` skew, registers and SRAM pins (ns)    0.276       0.438
global route overflow, router violations      0, 0        0, 0
============================================  ==========  ==========

The SRAM read paths gain the same lead, which lifts the routed setup slack
by 0.25 ns. The worst hold path at the fast corner is now an accumulator's
write data (``u_corr.u_lane1.acc_wr_data[3]`` to ``B_DIN[3]``, +0.033 ns),
which leaves less margin than before. All 379 clock trunk nets are on their
rule (``make trunk-report``). Sign-off, the ECO stage, the DRC and LVS decks
and the scan shift simulation were not run on these layouts.
