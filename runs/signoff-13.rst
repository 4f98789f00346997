Signoff-13: release 1.5, every check but the mutant bar
========================================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran in a fresh clone of
commit ``204391d`` with an empty ``build/``. It rebuilt the layouts of
releases 1.2, 1.2.1, 1.3 and 1.4, whose DEFs matched their released
checksums (``make layout-check``), and the frozen tables of releases 1.3 and
1.4 passed again. The functional ECO of 1.5 and its hold ECO then gave a DEF
equal byte for byte to that of the working build from which the views, the
frozen table and the run records were taken (sha256 ``2be48720...``). The
flow and sign-off took 67 minutes, 29 of them in sign-off's DRC.

Sign-off passed every check but the mutants::

  PASS  frozen       8 of 8 items passed, 269 s
  PASS  bench        16 of 16 items passed, 410 s
  PASS  coverage     3 of 3 items passed, 443 s
  PASS  rtl          7 of 7 items passed, 680 s
  PASS  gatesim      24 of 24 items passed, 1142 s
  FAIL  mutants      1 of 2 items passed, 1226 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  drc          3 of 3 items passed, 1738 s
  PASS  faults       4 of 4 items passed, 799 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pcec_echo (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, record

The lock check found no locked limits beside the fresh clone under
``/var/cache`` and was not applicable there; ``signoff lock`` passes in the
project's folder.
The run wrote the configuration's row into ``runs/signoff.csv``, which the
next commit holds.

The mutants
-----------

The draw is the same 30 mutants as in release 1.4. Mutant 10,
``core_reset_flag`` stuck at 0 in ``absorb`` of ``rtl/pcec_cdc.sv``, is now a
survivor beside 0, 5, 16 and 23. It changes ``absorb`` only while
``apb_active`` is low and ``core_reset_flag`` is high. A sweep of the
register file alone with the mutant beside the unchanged RTL found no
difference at its outputs in 30,600 sequences (``tb/README.rst``), but a
formal comparison with both clocks and both resets free
(``tests/formal/mutant10/run.sh``) found one: an ``rst_n`` pulse and then a
``presetn`` pulse, neither spanning an edge of its own clock, while ``pclk``
makes several edges between two ``clk`` edges. The echo of ``apb_up`` then
sees the low of ``apb_active`` that ``rst_n`` caused, the ``clk`` side sees
``apb_up`` low for one cycle while ``core_reset_flag`` is still high, and the
mutant absorbs a stale ABORT and UPDATE that it later issues. The unchanged
RTL issues nothing there, because ``core_reset_flag`` holds the link down.
The block never sees such pulses in its modes: in function each reset passes
its synchronizer and spans two edges, and in test mode both clocks come from
one source. Under those rules the comparison stayed undecided after 48
minutes, with a bounded check clean to 49 steps.
Sign-off's proof of the mutant (``mutants/proofs/proof10.log``) runs
register correspondence and then a combinational check of the outputs
(``&lcorr``, ``comb``, ``dsat``) under a CPU limit of 20 s. The two copies'
acknowledge registers differ for a cycle in the states that the mutant
reaches, so no register correspondence holds and the combinational check
finds the outputs different (``SATISFIABLE`` in 0.02 s): the method cannot
show an equivalence that needs an invariant across registers, and the
mutant stays a survivor. The check passes control logic at 20 of 20.
``signoff/pending`` now lists ``pcec_echo:mutants:all`` with this reason, so
the same run ends in SIGNOFF OPEN rather than FAIL; it is not signed off.

Figures
-------

=====================================  =====================  =====================
figure                                 1.4                    1.5
=====================================  =====================  =====================
setup, functional, slow                +0.446 ns              +0.446 ns
hold, worst of all modes               +0.071 ns              +0.071 ns
capture setup / hold, slow             +2.808 / +0.218 ns     +2.799 / +0.218 ns
capture setup / hold, fast             +7.222 / +0.071 ns     +7.220 / +0.071 ns
capture recovery / removal, slow       +3.010 / +20.126 ns    +3.000 / +20.126 ns
capture recovery / removal, fast       +7.328 / +20.030 ns    +7.326 / +20.030 ns
worst data transition                  0.540 ns               0.540 ns
IR drop                                0.361 mV               0.361 mV
DRC, LVS, antenna                      0, pass, 0             0, pass, 0
frozen against the previous DEF        7,705 cells            1,721 cells
coverage, lines and branches           98.5%, 98.4%           98.5%, 98.4%
mutants, all and control               26/30, 20/20           25/30, 20/20
planted faults                         4 of 4                 4 of 4
bench CPU                              33.1 s                 40.1 s
power, whole window                    16.169 mW              16.177 mW
power, acquisition window              21.573 mW              21.581 mW
power, tracking window                 14.723 mW              14.731 mW
=====================================  =====================  =====================

The bench's twelve runs took 40.1 s of CPU, at the 40 s that the bench
keeps to. ``resets`` grew by about 0.8 s with the short ``presetn`` pulses;
the other runs took up to 40% longer than in ``signoff-12`` on the same
stimulus, as this machine's speed varies.

The rtl check proves 5,456 of 6,392 registers' next states and all 86
outputs, clocks, resets and macro inputs against ``rtl/``, and found no
difference in 64 random runs of 20,000 cycles. The crossings check lists
``apb_up`` into ``u_cdc.u_apb_reset_sync`` and that synchronizer's output
into ``u_apb_echo_sync`` as synchronized crossings, in function and capture.

After the sign-off run, which stops ``make signoff``, the rest of its steps
ran on the same build: the capture timing on sign-off's parasitics met
0.3 ns at every corner, with the same tolerated skew as 1.4 (0.930 / 0.919,
0.638 / 0.608 and 0.391 / 0.385 ns), and the reset assertion rows met with
at least 3.69 ns of setup; its planted cases all failed as they should. The
correlated parasitics equal sign-off's on every net, no data net is above
0.54 ns, and the own scripts passed: four chains of 1,597, 1,597, 1,597 and
1,600 flops shift bit for bit, the scan rules, 64 capture patterns with
409,024 bits matched, and the four-state reset simulation.
