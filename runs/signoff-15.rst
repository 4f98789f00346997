Signoff-15: release 1.6 signs off
=================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran in a clone of commit
``300a02b`` under ``/var/cache``, whose flow stages had been built in the
same clone from the commits of the ECO (``3e32e55``), so make rebuilt
nothing of the layout. The layouts of releases 1.2 to 1.5 matched their
released checksums, the frozen tables of releases 1.3 to 1.5 passed again,
and the functional and hold ECOs of 1.6 gave the layout of ``runs/eco-05.rst``.
``make signoff`` ended with status 0 after 80 minutes, with CI running on
the same machine for 21 of them.

Sign-off passed every check with an empty pending list::

  PASS  bench        16 of 16 items passed, 725 s
  PASS  gatesim      24 of 24 items passed, 1499 s
  PASS  mutants      2 of 2 items passed, 1551 s
  PASS  drc          3 of 3 items passed, 2073 s
  PASS  faults       4 of 4 items passed, 1164 s
  SIGNOFF PASS pcec_link: 31 passed; not applicable: lock, levels, record

The record check is not applicable in a recording run, which wrote the
configuration's row into ``runs/signoff.csv``. The lock check found no
locked limits beside the clone.

=====================================  =====================  =====================
figure                                 ``signoff-14`` (1.5)   ``signoff-15`` (1.6)
=====================================  =====================  =====================
setup, functional, slow                +0.446 ns              +0.446 ns
hold, worst of all modes               +0.071 ns              +0.070 ns
IR drop                                0.361 mV               0.361 mV
DRC, LVS, antenna                      0, pass, 0             0, pass, 0
mutants, all and control               26/30, 20/20           26/30, 20/20
planted faults                         4 of 4                 4 of 4
bench CPU                              44 s                   48 s
utilization                            60.1%                  60.2%
=====================================  =====================  =====================

The mutant check caught 26 of 30 (survivors 0, 5, 10 and 23). Mutant 16 is
caught by the new bound on ``STATUS[3]`` in run ``resets``. The bench's
twelve runs took 48 s of CPU, and sign-off noted that over 40 s makes
gatesim and mutants slow.

The rest of ``make signoff`` passed on the same build. The capture timing
on sign-off's parasitics met 0.3 ns of skew at every corner (tolerated
0.855 / 0.903, 0.593 / 0.597 and 0.370 / 0.376 ns at slow, typical and fast,
``pclk`` / ``clk`` late), and its planted cases failed as they should. No
data net is above 0.54 ns (0 of 70,371). The power windows gave 16.190,
21.594 and 14.744 mW for the whole workload, acquisition and tracking, and
the tracking goal of 15.15 mW passed. The own scripts passed: chains of
1,597, 1,598, 1,597 and 1,600 flops shift bit for bit, the scan rules, 64
capture patterns with 409,088 bits matched, the four-state reset simulation
of the netlist and of ``rtl/``, skew 0.404 ns (``clk``) and 0.132 ns
(``pclk``) with the latest arrival at 2.215 ns.

Not run: the release run at the release bars (``--release``) and the
density check.
