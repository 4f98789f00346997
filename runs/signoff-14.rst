Signoff-14: release 1.5 signs off
=================================

``make signoff THREADS=8`` ran in a clone of commit ``022a7e2`` under
``/var/cache``. Its flow stages had been built in the same clone at commit
``520482f`` with an empty ``build/``, and the two commits between change only
``tb/`` and ``signoff/pending``, so make rebuilt nothing of the layout. The
layouts of releases 1.2, 1.2.1, 1.3 and 1.4 matched their released checksums
(``make layout-check``), the frozen tables of releases 1.3 and 1.4 passed
again, and the functional ECO of 1.5 with its hold ECO gave the DEF of
``signoff-13`` byte for byte (sha256 ``2be48720...``). The sign-off run took
47 minutes, 31 of them in sign-off's DRC.

Sign-off passed every check with an empty pending list::

  PASS  frozen       8 of 8 items passed, 307 s
  PASS  bench        16 of 16 items passed, 460 s
  PASS  coverage     3 of 3 items passed, 481 s
  PASS  rtl          7 of 7 items passed, 720 s
  PASS  gatesim      24 of 24 items passed, 1255 s
  PASS  mutants      2 of 2 items passed, 1324 s
  PASS  drc          3 of 3 items passed, 1858 s
  PASS  faults       4 of 4 items passed, 968 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_echo: 32 passed; not applicable: lock, levels

The lock check found no locked limits beside the clone and was not
applicable there; ``signoff lock`` gives LOCK PASS in the project's folder.
The record check compared the main figures with the row that ``signoff-13``
wrote into ``runs/signoff.csv``, and all 18 agree.

The mutants
-----------

The draw is the same 30 mutants as in ``signoff-13``. The bench's run
``resets`` now pulses ``rst_n`` twice in test mode, at the tester's clocks,
the second pulse inside one ``clk`` low phase 5 to 9 edges after the release
of the first, and requires each of the four errors that follow to set
``IRQ_STATUS[1]`` (``tb/README.rst``). Mutant 16, the reset echo
synchronizer's output without reset, loses 19 of those 120 errors, because it
brings the ``clk`` side's link up before the ``pclk`` side has seen the
second reset and leaves the status handshake's parity off by one. The check
catches 26 of 30 (survivors 0, 5, 10 and 23) against its bar of 26, and 20 of
20 in control logic. Mutant 10 still survives: it shows at the outputs only
with reset pulses and clock ratios that the block's modes never give
(``signoff-13``).

Figures
-------

=====================================  =====================  =====================
figure                                 ``signoff-13``         ``signoff-14``
=====================================  =====================  =====================
setup, functional, slow                +0.446 ns              +0.446 ns
hold, worst of all modes               +0.071 ns              +0.071 ns
worst data transition                  0.540 ns               0.540 ns
IR drop                                0.361 mV               0.361 mV
DRC, LVS, antenna                      0, pass, 0             0, pass, 0
frozen against the 1.4 DEF             1,721 cells            1,721 cells
coverage, lines and branches           98.5%, 98.4%           98.5%, 98.4%
mutants, all and control               25/30, 20/20           26/30, 20/20
planted faults                         4 of 4                 4 of 4
bench CPU                              40.1 s                 44 s
power, whole window                    16.177 mW              16.177 mW
=====================================  =====================  =====================

The bench's twelve runs took 44 s of CPU, and sign-off noted that over 40 s
makes gatesim and mutants slow. The ``rst_n`` pairs add about 0.3 s to
``resets``. The rest is this machine's speed, which varies: the same runs
without the pairs took 47.9 to 56 s on it on the same day.

The rest of ``make signoff`` ran after the sign-off run on the same build and
gave the figures of ``signoff-13``: the capture timing on sign-off's
parasitics met 0.3 ns of skew at every corner (tolerated 0.930 / 0.919,
0.638 / 0.608 and 0.391 / 0.385 ns, ``pclk`` / ``clk`` late), with the reset
assertion rows met, and its planted cases failed as they should. The
correlated parasitics equal sign-off's on every net at slow and fast, no data
net is above 0.54 ns (0 of 70,233), and the power windows gave 16.177,
21.581 and 14.731 mW for the whole workload, acquisition and tracking. The
own scripts passed: four chains of 1,597, 1,597, 1,597 and 1,600 flops shift
bit for bit, the scan rules, 64 capture patterns with 409,024 bits matched,
and the four-state reset simulation. ``make signoff`` ended with status 0
after 68 minutes.
