views-02: hand-off views of the closing layout
==============================================

The layout was rebuilt from the RTL of ``a5dd8cc`` with the flow of
``d973afe`` (run ``route-03``). Its pins now lie spread over their edges at
a fixed pitch, and its clock tree has 431 trunk nets in place of 371. The
abstract and the timing views of ``views-01`` describe the old layout, so
they were written again.

``make update-views`` wrote the views again from the ECO database of
``route-03`` in ``build/pcec``, in about 65 s, and copied the abstract and the
three timing views to ``views/`` (commit ``cedf41c``). Every file names the
layout of ``d973afe`` in its first line. Every check in the target passed.
A later change of the Makefile (``e2f7f11``) moved the layout commit that the
views name, so they were written once more, and only their first lines
changed (commit ``f22c33b``).

=======================================  ======================  ======================
figure                                   views-01 (``0db0dad``)  views-02 (``d973afe``)
=======================================  ======================  ======================
signal pins in the abstract              189                     189
received samples, pitch (um)             0.84 min, 1.68 median   18.06
``clk`` insertion, slow (ns)             1.395 to 1.973          1.033 to 1.814
``clk`` mean arrival, slow (ns)          1.805                   1.714
``rx_*`` setup, slow (ns)                0.118                   0.006
``can_*`` clock to output, late (ns)     3.642                   3.321
arcs in each view                        378                     378
ports timed in the SDC comparison        187, 0.0000 ns apart    187, 0.0000 ns apart
scan chains (flops)                      3 x 1,361 and 1,359     3 x 1,588 and 1,586
clock trunk nets, off the rule           371, 0                  431, 0
keep-out obstructed on Metal4, Metal5    68%, 95%                97%, 91%
=======================================  ======================  ======================

The figures of ``doc/integration.rst`` were updated from these views, from
``make clock-report`` and from the scan chain trace of the final netlist.

Constraints
-----------

The stand-alone constraints were compared with the block's own in both
modes at every corner. At the slow corner in the functional mode::

  port              setup   hand-off       hold   hand-off
  can_valid        3.6130     3.6130     0.6043     0.6043
  dly_valid        2.6977     2.6977     1.1609     1.1609
  rep_valid        1.8412     1.8412     0.7385     0.7385
  rx_valid         2.4266     2.4266     0.6364     0.6364
  scan_in[3]      10.5742    10.5742     0.3878     0.3878
  Compared 187 ports, largest difference 0.0000 ns
  Hand-off constraints: every port slack equal

The other four files ended with the same two lines. On the new tree the
reference registers are ``u_sequencer.acquisition[90]`` for ``clk`` and
``u_apb_regs.rx_dshift[2]`` for ``pclk`` at the slow corner.

Timing views
------------

The view check read the three views back and printed the worst arc of each
interface::

  build/pcec/views/pcec_slow_1p08V_125C.lib: 189 ports, 378 arcs, 0 misses
  build/pcec/views/pcec_typ_1p20V_25C.lib: 189 ports, 378 arcs, 0 misses
  build/pcec/views/pcec_fast_1p32V_m40C.lib: 189 ports, 378 arcs, 0 misses
  Worst arcs by interface, at the smallest slew and load
    interface          arc                      clock   pcec_slow_1p08V_125C     pcec_typ_1p20V_25C   pcec_fast_1p32V_m40C
    received samples   hold                     clk                 1.271 ns               0.734 ns               0.491 ns
    received samples   setup                    clk                 0.006 ns              -0.041 ns              -0.018 ns
    replica            hold                     clk                 1.121 ns               0.653 ns               0.443 ns
    replica            setup                    clk                 0.434 ns               0.213 ns               0.125 ns
    replica            clock to output, early   clk                 2.037 ns               1.286 ns               0.856 ns
    replica            clock to output, late    clk                 2.408 ns               1.428 ns               0.950 ns
    delay request      clock to output, early   clk                 2.194 ns               1.392 ns               0.925 ns
    delay request      clock to output, late    clk                 3.238 ns               1.918 ns               1.266 ns
    cancelled samples  clock to output, early   clk                 2.173 ns               1.377 ns               0.915 ns
    cancelled samples  clock to output, late    clk                 3.321 ns               1.974 ns               1.302 ns
    APB                clock to output, early   pclk                1.905 ns               1.208 ns               0.816 ns
    APB                clock to output, late    pclk                2.629 ns               1.556 ns               1.043 ns
    APB                hold                     pclk                1.208 ns               0.697 ns               0.477 ns
    APB                setup                    pclk                2.107 ns               1.187 ns               0.742 ns
    scan               hold                     clk                 1.241 ns               0.721 ns               0.482 ns
    scan               setup                    clk                 4.118 ns               2.447 ns               1.608 ns
    scan               hold                     pclk                0.959 ns               0.549 ns               0.377 ns
    scan               setup                    pclk                3.098 ns               1.828 ns               1.192 ns
    scan               clock to output, early   clk                 2.256 ns               1.425 ns               0.946 ns
    scan               clock to output, late    clk                 3.561 ns               2.117 ns               1.399 ns
    resets             removal                  pclk                1.244 ns               0.731 ns               0.504 ns
    resets             recovery                 pclk               -0.916 ns              -0.592 ns              -0.412 ns
    resets             removal                  clk                 1.283 ns               0.757 ns               0.507 ns
    resets             recovery                 clk                -0.980 ns              -0.633 ns              -0.426 ns
    clock clk          min insertion            clk                 1.033 ns               0.658 ns               0.440 ns
    clock clk          max insertion            clk                 1.814 ns               1.086 ns               0.724 ns
    clock pclk         min insertion            pclk                1.315 ns               0.830 ns               0.568 ns
    clock pclk         max insertion            pclk                1.692 ns               1.015 ns               0.682 ns
  Timing view check: every port of 3 views has its arcs

It then refused the slow view with the hold arcs of ``rx_valid`` taken out,
as it should::

  FAIL: build/pcec/views/pcec_slow_1p08V_125C.lib: rx_valid has no hold arc against clk or pclk
  Timing view check: 1 of 1 views fail

The worst port of each row is the same at all three corners. A short script
that reads the views with the check's own parser named them (``rx_valid``
for setup and ``rx_q[10]`` for hold of the received samples, ``can_i[0]``
late and ``can_i[6]`` early, ``scan_en`` for scan setup), and
``doc/integration.rst`` lists the rows by port group. Each view was written
with late derates of 1.12 (slow) or 1.05 (typical and fast) and an early
derate of 0.95, and two recovery and two removal checks on each reset.

Abstract
--------

The keep-out's blockages on Metal1 to Metal3 were taken out before the
abstract was written, and the check that follows passed::

  Keep-out on Metal1: (618.92, 724.47) to (768.92, 874.47)
  Keep-out on Metal2: (618.92, 724.47) to (768.92, 874.47)
  Keep-out on Metal3: (618.92, 724.47) to (768.92, 874.47)
  Abstract: keep-out open on Metal1, Metal2, Metal3

A scratch script that rasterized the abstract's obstructions at 0.05 um
found that they cover 97% of the keep-out on Metal4, 91% on Metal5 and all
of it on TopMetal1, so the monitor still cannot be reached from above. The
pin tables show the same supply straps as before (27 VDD and 28 VSS on
TopMetal1, 3.28 um wide at a pitch of 75.60 um).

Clock trunks
------------

``make trunk-report`` on the final DEF::

  Rule on Metal4: width 0.400 um, spacing 0.420 um
  Rule on Metal5: width 0.400 um, spacing 0.420 um
  clk                              CLOCK_TRUNK       314.6        5.7        0.0      6       0.4       0.4        ok  on rule
  pclk                             CLOCK_TRUNK       523.5       58.7        0.6     18       0.4       0.4        ok  on rule
  431 trunk nets, 0 off rule

Summed from the report, the trunks run 44,634 um on Metal4 and 51,275 um on
Metal5, and 327 um on other layers on 294 nets, on the way into cell pins.
The widened spacing search of ``views-01`` was not repeated.

Not run or not covered
----------------------

- Sign-off's ``rebuilt`` check on the committed views. It runs in the whole
  sign-off run.
- The sign-off figures now in ``doc/integration.rst`` come from a partial
  sign-off run (no bench, DRC or LVS) of this layout. Its power (21.7 mW)
  and IR drop (0.351 mV) were taken before the ECO stage resized one cell and
  rerouted two nets, and no later run has measured them. A second partial
  run after the ECO stage gave the same clock latency (1.753 ns) and skew
  (0.204 ns). The whole sign-off run will confirm all of them.
- Timing views of the scan shift mode, the paths between ``clk`` and
  ``pclk`` in the functional views, and corner RC in the views, as in
  ``views-01``.
- A route to the monitor in the keep-out.
