power-01: power of release 1.1 by window
========================================

Layout
  The layout of release 1.1 as ``make signoff`` builds it from 6bd33eb
  (RTL, constraints and flow equal to 46b2340), in the build of run
  signoff-07.
Runs
  ``signoff run signoff/pcec_window.toml -D window=W --only power --out DIR``
  for W = whole, acquisition and tracking, from 46b2340 with the window files
  of bf7441b; then the tracking window once more with ``--only power,goals``.
  Sign-off 1.6d.
Report
  ``make power-report`` (flow/power_report.py) on the three folders. Its
  whole output is in ``power-01-tables.rst``.

Windows
-------

The windows are counted on the ``workload`` run of the bench (locked bench
of 46b2340), whose log gives the times below. The run lasts 585,156 ns.

===========  ==========  ==========  ===================================================
window       from (ns)   to (ns)     read from
===========  ==========  ==========  ===================================================
whole        0           585,156     the whole run
acquisition  3,493       306,075     log lines ``START workload from sample 16`` and
                                     ``handover 51 cycles after the first replica
                                     transfer``
tracking     306,144     581,769     first ``can_valid`` after that handover line, and
                                     the last ``rx_valid`` of the stimulus
===========  ==========  ==========  ===================================================

The log prints no line at the first cancelled sample after the handover or at
the last received sample. These two bounds were read from a run of the same
bench on the RTL with a probe module that prints the times of ``can_valid``
and ``rx_valid`` (306,143.6 and 581,768.1 ns). The first cancelled sample is
one sample period (8 cycles, 69 ns) after the handover line, and the log line
``first 16 cancelled samples`` at 308,359 ns follows 16 periods later. The
register reads at the end of the run (from 583,213 ns) are left out of the
tracking window.

Figures
-------

==================  =======  ===========  ========
mW                  whole    acquisition  tracking
==================  =======  ===========  ========
power               21.693   28.050       20.203
internal            14.783   21.922       12.306
switching           6.896    6.113        7.882
sequential          8.184    8.239        8.146
combinational       6.458    5.107        8.085
clock               4.114    4.274        3.970
SRAM macros         2.936    10.430       0.002
==================  =======  ===========  ========

By unit in tracking (attributed through the netlist where a cell has no
hierarchical name):

======================  ======  ==========================================
row                     mW      note
======================  ======  ==========================================
u_canceller.u_fir       10.511  LMS filter: 4.94 registers, 5.51 logic
clock tree              3.735   1.63 in 103 ungated leaf buffers
repair buffers          2.402   1.93 of it in 2,706 buffers of the FIR
u_corr                  1.062   idle: 202 ungated registers
u_canceller, rest       0.599   100 ungated registers
u_apb_regs              0.461   status snapshot and copy, prdata
u_sequencer             0.450   76 ungated registers
u_seed                  0.416   idle: 80 ungated registers
u_feat_rx, u_feat_rep   0.318   idle: 52 ungated registers
u_rx_in, u_rep_in       0.233   received sample registers on no gate
======================  ======  ==========================================

Clock gating
------------

Every one of the 112 clock gates is instantiated in the RTL; synthesis adds
none, because it keeps every register by name. 633 registers and the 16 SRAM
clock pins are on no gate. In tracking those registers draw 3.03 mW, about
4.8 uW each from their clock pins alone, although none of them in the idle
units changes. A register behind a closed gate draws almost nothing from its
clock, but each toggle of its D pin costs about 21 fJ (the master latch is
open while the gated clock is low). The tap registers of the FIR are clocked
once a sample and see seven D toggles for each output change, 0.45 mW in
tracking.

The SRAMs are not selected in tracking (MEN, REN and WEN low in every cycle)
and their macro power is 0.002 mW, but their clock pins run in every cycle
from copies of leaf buffers on the free-running tree (0.10 mW in those
buffers).

What tracking does not need
---------------------------

1. Clock edges at the 633 ungated registers, most of them in units that only
   acquisition uses (correlator, feature extractors, seed unit) and in
   sequencer and canceller state that changes once per sample or less:
   3.03 mW, and most of the 1.63 mW of the ungated leaf buffers that feed
   them and the gates' clock pins.
2. The status snapshot (``u_cdc.u_status_gate``, 200 registers, open 9.5% of
   ``clk`` cycles) and its copy in ``pclk`` (``u_copy_gate``, 198 registers,
   open 21.9%) refresh continuously: 0.19 mW by the waste estimate.
3. D toggles at closed tap registers of the FIR (0.45 mW), and the delay
   line, whose 336 registers all shift on each sample (0.44 mW with its
   gate and leaf buffers).
4. Repair buffers on the FIR's multiplier paths, 1.93 mW, which move with the
   data in every group cycle. They come from setup repair at placement.
5. SRAM clock pins (0.10 mW); select and enables are already off.

Sign-off appears to read an SRAM's power as the product of the
probabilities of its enable pins. In acquisition a bank's MEN and REN are one
signal, and its power scales with the square of the share of time it is high
(0.151 mW at 24.6%, 0.538 mW at 47.6%). The whole run, in which the enables
are high for a shorter share, then holds less SRAM power (2.94 mW) than the
acquisition window implies over the same time (5.39 mW from its 10.43 mW).
The tracking figure is not affected, since no SRAM is selected there.

The goal run on this layout fails as it must: ``fail power_mw: 20.203 (at
most 15.15)``.
