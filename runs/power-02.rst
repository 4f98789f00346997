power-02: power recovery in tracking for release 1.2
=====================================================

Layout
  Each step below is a layout that ``make eco`` built from the named commit
  in the frozen outline, with the pins, macros and keep-out of release 1.1.
  The released layout is that of ``04b3016``, which ``make signoff`` rebuilt
  from a clean clone of ``5e7d635`` in run ``signoff-08``.
Runs
  ``make power-windows`` (the sign-off power check on the ``workload`` run
  in the windows of ``power-01``, ``signoff/pcec_window.toml -D window=W``),
  then ``make power-report``. Sign-off 1.6d. The full report of the released
  layout is ``power-02-tables.rst``, from the windows of ``signoff-08``.

The bench and its vectors are those of ``46b2340``, locked, so the workload
and the window bounds of ``power-01`` hold unchanged: the log of every new
run prints ``START workload`` at 3,493 ns and the handover line at
306,075 ns, as before.

Result
------

====================  ========  ========  ========  ================
window                baseline  1.2       change    target
====================  ========  ========  ========  ================
whole workload        21.693    16.074    -25.9%    at most 21.7
acquisition           28.050    21.453    -23.5%    at most 28.050
tracking              20.203    14.647    -27.5%    at most 15.15
====================  ========  ========  ========  ================

All figures are in mW at the typical corner. Baseline is ``power-01`` (the
layout of release 1.1). The tracking goal of ``signoff/windows/tracking.toml``
passes: ``power_mw=14.647``.

=================  ==================  ==================  ==================
class (mW)         whole               acquisition         tracking
=================  ==================  ==================  ==================
sequential         8.184 to 5.607      8.239 to 6.654      8.146 to 4.330
combinational      6.458 to 6.492      5.107 to 5.167      8.085 to 8.094
clock              4.114 to 3.028      4.274 to 3.795      3.970 to 2.221
SRAM macros        2.936 to 0.948      10.430 to 5.836     0.002 to 0.002
=================  ==================  ==================  ==================

======================  ==================  ==================  ==================
unit (mW)               whole               acquisition         tracking
======================  ==================  ==================  ==================
u_canceller.u_fir       5.457 to 4.866      0.776 to 0.594      10.511 to 9.491
clock tree              3.849 to 2.773      3.977 to 3.472      3.735 to 2.042
repair buffers          2.074 to 2.131      1.818 to 1.991      2.402 to 2.334
u_corr                  6.358 to 3.648      16.084 to 11.002    1.062 to 0.006
u_canceller, rest       0.434 to 0.233      0.297 to 0.078      0.599 to 0.410
u_feat_rx, u_feat_rep   1.813 to 1.688      3.189 to 3.209      0.318 to 0.018
u_seed                  0.597 to 0.196      0.789 to 0.378      0.416 to 0.003
u_apb_regs              0.447 to 0.133      0.458 to 0.133      0.461 to 0.135
u_sequencer             0.420 to 0.240      0.418 to 0.431      0.450 to 0.042
u_rx_in, u_rep_in       0.230 to 0.150      0.230 to 0.150      0.233 to 0.153
======================  ==================  ==================  ==================

The SRAM power of the whole run and of acquisition fell although the
SRAMs do the same reads and writes: the enables did not change, but
sign-off reads an SRAM's power as the product of the probabilities of its
pins (``power-01``), and the clock pins now run only while the correlator
works. The figure is the check's, and no other SRAM model was run.

In tracking 83 registers remain on no gate (0.404 mW, against 633 and
3.03 mW). They are the filter's pipeline flags and group counts, which
change in most cycles, the synchronizers, and the reset stages. Of the
139 clock gates, only the filter's five pipeline gates (operand, product,
gradient, accumulator and update) are open more than one cycle in eight.

Causes and fixes
----------------

Each change names the line of ``power-01`` (*What tracking does not need*)
that called for it. Expected savings are the estimates written before the
change. Measured savings are differences of the tracking rows between the
steps below, and a row can move by 0.1 to 0.15 mW from one placement to the
next (repair buffers, clock tree), so a small figure means little.

=====================================  ================  =========  ==========================
change (commit)                        unit              expected   measured in tracking
=====================================  ================  =========  ==========================
unit gates above the correlator, the   u_corr, u_seed,   2.6        1.76 in the units, and
feature extractors and the seed unit   u_feat_*                     most of the clock tree's
(item 1, ``5f22ad3``)                                               1.77 (with the next two)
control registers on gates that        u_sequencer,      1.0 to     0.41, 0.20, 0.33, 0.08
follow their rate, status snapshot     u_canceller,      1.4        (1.01 in all)
loaded on change (items 1 and 2,       u_apb_regs,
``f35647f``)                           u_rx_in
SRAM clocks on the correlator's unit   clock tree        0.10       in the clock tree's 1.77;
clock (item 5, ``77842a7``)                                         SRAM clock pins idle
filter: ring delay line, tap data      u_canceller.      0.6 to     0.94 (filter), 0.21 more
held, error copied once, control on    u_fir             0.8        in the clock tree for its
gates (items 1, 3, 4, ``f3c9e6a``)                                  18 new gates
global route: setup repaired to        repair buffers    not        not separable from the
+0.45 ns, then power recovery                            estimated  placement scatter
(item 4, ``67e32b2``)
tree buffers up to 1000 um apart,      clock tree        none       0.11 (15.07 to 14.96),
needed by the unit gates                                            and 2.84 to 2.28 ns of
(``3316ac9``)                                                       insertion delay
received-sample gate on holdoff        u_rx_in           0.05       0.075
(item 1, ``cbe7c9c``)
tap data held at the taps' own         u_canceller.      0.15       0.035
values (item 3, ``a16a83d``)           u_fir
=====================================  ================  =========  ==========================

The repair buffers (power-01 item 4) stay at 2.3 mW. Most of them are
rebuffers that timing-driven placement inserts on the multiplier paths. A
run that kept none of them (``GPL_KEEP_OVERFLOW = 0``, step g) cut the
buffers' row by 0.34 mW but the filter's own cells grew by 0.45 mW, setup
fell to +0.35 ns and hold to +0.022 ns, so it was dropped.

Steps
-----

=====  ==============================  ========  ===========  ========  ===========  ========
step   layout                          tracking  acquisition  whole     clk skew,    setup
                                                                        insertion
=====  ==============================  ========  ===========  ========  ===========  ========
a      ``421cf66``: unit and control   15.763    21.363       16.567    0.460,       +0.621
       gates, SRAMs on the unit clock                                   2.634        (flow)
b      ``f3c9e6a`` and a first form    15.068    21.466       16.297    0.495,       +0.448
       of the global-route hook                                         2.839        (flow)
c      ``67e32b2``: one gate level,    15.779    21.430       16.616    0.493,       +0.426
       a gate for each SRAM                                             2.260        (flow)
d      ``67e32b2`` with 1000 um        15.824    21.437       16.641    0.482,       +0.485
       between tree buffers                                             2.014        (flow)
e      ``3316ac9``: unit gates again,  14.962    21.419       16.221    0.509,       +0.487
       1000 um                                                          2.275        (flow)
f      ``3f757a3``: received samples   15.185    21.616       16.427    0.465,       +0.545
       on the free clock again                                          2.438        (flow)
g      f with ``GPL_KEEP_OVERFLOW =    15.176    21.485       16.358    0.481,       +0.350
       0`` and the holdoff gate                                         2.359        (flow)
h      ``2050483``: holdoff gate, tap  14.679    21.362       16.041    0.455,       +0.470
       data held, ECO hold margin                                       2.101        (sign-off)
i      ``e9f1c28``: input regions      14.639    21.453       16.071    0.403,       +0.379
                                                                        2.198        (sign-off)
1.2    ``04b3016``: ECO setup margin   14.647    21.453       16.074    0.404,       +0.485
                                                                        2.198        (sign-off)
=====  ==============================  ========  ===========  ========  ===========  ========

Power is in mW, skew and insertion delay in ns from ``make clock-report``
(slow corner, SRAM clock pins included; limits 0.6 and 2.7 ns), setup in
ns. Step b met the tracking target, but its tree took 13 levels to balance
the branches behind two gates and missed the insertion delay. Step c took
the unit gates out and met it, but the free-running tree then reached every
closed gate of the idle units: its 86 buffers drew 1.50 mW in tracking
against 1.08 mW in step b. Step d shows that 1000 um alone does not save
that. Step e keeps the unit gates and takes the tree to 9 levels.

Step f came from the views: the gate on the received-sample registers
(``f35647f``) put ``rx_valid`` into a gate's enable, which is checked at
the gate's clock pin a stage ahead of the registers, and the slow view's
setup of the received samples rose from 0.006 to 0.503 ns. Step h gated them
again from holdoff alone, but the placer had put the registers 1.4 mm east
of their pins (setup of ``rx_valid`` 0.796 ns). Step i holds them, and the
replica input registers, in regions beside their pins. In step i sign-off
read setup +0.379 ns on the multiplier paths where the flow read +0.445 ns,
so the released layout repairs setup to 0.56 ns in the ECO stage.

Clock gates
-----------

The tree has 139 clock gates, all instantiated in the RTL, against 112.
The correlator, both feature extractors and the seed unit each have a gate
above their own gates, open while the unit works and, for the correlator,
two cycles after, so a resting unit draws only its gate's clock pin. The
eight SRAMs take the correlator's unit clock. The sequencer's and the
canceller's control registers, the command and event registers of the
clock-domain crossing, the register file's read data and the received
samples moved onto gates. The status snapshot loads only when its content
changes (``u_status_gate`` open 0.05% of ``clk`` cycles in tracking, against
9.5%), and its copy in ``pclk`` only after a new snapshot (0.12% against
21.9%). The filter's delay line became 14 slots, each on its own gate. In
tracking the clock tree draws 2.04 mW against 3.74 mW.

Checks
------

On the released layout the locked bench passes its 12 runs (latency 9,
handover 51, 8.00 cycles per output), the four planted faults are caught,
and the placed netlist is proved equal to the RTL (``make equivalence``).
The mutant check catches 25 of 30 in its draw over all modules against the
bar of 26. Its new survivor, ``op_rx_zero[2]`` stuck at 0 in the seed unit,
changes no output (``tb/README.rst``), and it survived the locked bench on
the 1.1 RTL too. The draw moved onto it because the seed unit's tag pipeline
now runs on the unit clock. It stays in ``signoff/pending``, since the bench
is locked. The bench's runs took 41 to 45 s of CPU time together, against
43.1 s for release 1.1 and the 40 s that they should keep to.

Not run: any power analysis with cell delays, so glitch power is left out
(sign-off's note), and any other SRAM power model.
