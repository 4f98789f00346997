route-03: the closure RTL in the frozen outline
===============================================

The flow ran from synthesis to the ECO stage on the RTL of ``a5dd8cc`` (the
tap walk, the seed unit, the differential mean and the fixes of the closure
review) with the flow of ``d973afe``, 8 threads, in ``build/pcec``. Each stage
took under two minutes and the whole flow 8 minutes. The figures below are
the flow's own unless they say sign-off, whose figures come from a partial
run (``--only``, every check but the bench, DRC and LVS) on the layout before
the ECO change.

=================================  ===============  ===============
figure                             frozen RTL       closure RTL
                                   (route-02)       (route-03)
=================================  ===============  ===============
synthesized cells                  47,956           56,910
registers                          5,442            6,350
utilization (sign-off)             54.7%            59.0%
cells of the layout                57,253           67,293
setup, func, slow (sign-off)       +0.327 ns        +0.451 ns
hold, fast (sign-off)              +0.079 ns        +0.050 ns
global route overflow              0                0
clock trunk nets off the rule      0 of 371         0 of 431
=================================  ===============  ===============

Synthesis put the latest path through the canceller's products, with 0.17 ns
to spare by its own estimate. No path of the new logic limits the layout.

Slew at sign-off
----------------

Sign-off's extraction found two data pins over the 0.6 ns limit, where the
flow's own extraction, which the ECO stage judges by, found none::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer9323/A 0.6268 ns (at most 0.6), load_slew21181/X 0.625 ns (at most 0.6)

Both are long nets of one repair chain. The ECO stage now runs
``repair_design`` with the flow's slew margin of 10% on the extracted wires,
so it repairs every net within 10% of its limit, and reroutes the nets it
touched (2 here). After it the electrical check passes (19 of 19), with
setup and hold unchanged at the flow's +0.483 and +0.062 ns.

Worst paths
-----------

``make path-lists`` on the final layout (flow extraction)::

  Setup, slow corner, mode func: 5 worst paths
    slack   0.483 ns  u_feat_rx.frame_first$_DFFE_PP0P_ -> u_feat_rx.integ3_tail[35]$_DFF_P_
      clock 1.878 to 1.590 ns (skew -0.288), data 7.335 ns in 37 stages
    slack   0.535 ns  u_corr.u_bank0.u_macro -> u_corr.u_rotator.bank0[5]$_DFF_P_
      clock 1.854 to 1.606 ns (skew -0.248), data 7.313 ns in 4 stages
      largest stage 7.160 ns in u_corr.u_bank0.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist)
    slack   0.536 ns  u_corr.u_bank0.u_macro -> u_corr.u_rotator.bank0[0]$_DFF_P_
    slack   0.542 ns  u_corr.u_bank0.u_macro -> u_corr.u_rotator.bank0[1]$_DFF_P_
    slack   0.544 ns  u_corr.u_bank0.u_macro -> u_corr.u_rotator.bank0[7]$_DFF_P_
  Hold, fast corner, mode func: 5 worst paths
    slack   0.062 ns  u_corr.acc_rd_addr[1]$_DFF_P_ -> u_corr.u_lane3.u_acc.u_macro
    slack   0.064 ns  u_corr.u_lane0.acc_wr_data[12]$_DFF_P_ -> u_corr.u_lane0.u_acc.u_macro
    slack   0.065 ns  pwdata[15] -> u_apb_regs.coarse_k[15]$_DFF_PP0_
    slack   0.072 ns  u_corr.u_lane3.acc_wr_data[11]$_DFF_P_ -> u_corr.u_lane3.u_acc.u_macro
    slack   0.073 ns  scan_in[1] -> u_sequencer.divisor[15]$_DFF_PP0_

The worst setup path is the feature extractor's third integrator, a 36-bit
carry chain of 37 stages whose capture flop is clocked 0.29 ns early. The
next four are the read path of replica bank 0 into the rotator, where the
SRAM's own access takes 7.16 ns of the 8.36 ns and leaves no logic between
macro and flop. The hold paths end at SRAM inputs, whose clock pins are fed
early from their clock gates (``runs/cells-01.rst``), and at two input ports
held by the port budgets.

Added cells
-----------

``make cell-classes`` on the final layout:

============================================  ======  ==========
class                                         cells   area (um2)
============================================  ======  ==========
clock tree buffers                            1,246   24,987
hold buffers                                  629     6,363
(SRAM inputs)                                 (401)
(scan shift, ``SCD`` of a flop)               (157)
(other endpoints)                             (71)
setup repair (rebuffer, split, clone, remap)  8,974   68,691
slew, capacitance and fanout repair           1,115   8,837
port buffers                                  112     927
tie cells                                     2,302   16,713
lockup latch                                  1       29
added in all                                  14,379  126,547
============================================  ======  ==========

As in ``cells-01``, setup repair is most of it, and most of that builds
fanout trees under the library's limit of 8: ``scan_en`` alone takes 1,160
buffers for 6,462 loads. The seed unit and the walk added 8,962 synthesized
cells and 2,017 of the added ones.

Clocks
------

``make clock-report`` (slow corner, late edges): ``clk`` 5,867 sinks with 16
SRAM clock pins, arrivals 1.407 to 1.946 ns, skew 0.538 ns; ``pclk`` 500
sinks, 1.739 to 1.862 ns, skew 0.123 ns. The limit of 0.6 ns is met with
62 ps to spare on ``clk``, and the earliest sink is an accumulator SRAM fed
from its clock gate. ``make trunk-report``: 431 trunk nets, 0 off rule.

Not checked here
----------------

DRC, LVS and the bench on the netlists ran only in the whole sign-off run
that follows.
