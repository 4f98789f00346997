Signoff-12: release 1.4 signs off in three modes
================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``db07508`` with an
empty ``build/``. It rebuilt the layouts of releases 1.2, 1.2.1 and 1.3, whose
DEFs matched their released checksums (``make layout-check``), and the frozen
tables of the two ECOs of release 1.3 passed again. The functional ECO of 1.4
and the hold ECO then gave a DEF equal byte for byte to that of the working
build from which the views, the frozen table and the run records were taken.
The flow and sign-off took 41 minutes 49 seconds, 25 of them in sign-off's
DRC.

Sign-off passed every check but one::

  SIGNOFF FAIL pcec_hold (not signed off): 31 passed; failed: record; not applicable: lock, levels
  record: runs/signoff.csv has no row for pcec_hold: run once with --record, and commit it

The record check compares the main figures with a row of ``runs/signoff.csv``
for the configuration, and the new configuration had none. ``signoff run
signoff/pcec_hold.toml --record`` on the same build passed and wrote the row,
which the next commit holds::

  PASS  bench        16 of 16 items passed, 197 s
  PASS  coverage     3 of 3 items passed, 227 s
  PASS  frozen       8 of 8 items passed, 436 s
  PASS  rtl          7 of 7 items passed, 614 s
  PASS  mutants      2 of 2 items passed, 723 s
  PASS  drc          3 of 3 items passed, 1749 s
  PASS  faults       4 of 4 items passed, 302 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pcec_hold: 31 passed; not applicable: lock, levels, record

The release run on this build (``runs/release-06.rst``) compares the figures
with that row. The rest of ``make signoff``, which the failed record had
stopped, ran after the recording on the same build: the capture timing check
on sign-off's parasitics and its planted cases, the parasitics comparison
and its planted cases, the transition list, and the three power windows with
their report.

Figures
-------

=====================================  ==============  ==============
figure                                 1.3             1.4
=====================================  ==============  ==============
setup, functional, slow                +0.485 ns       +0.446 ns
hold, worst of all modes               +0.056 ns       +0.071 ns
capture setup / hold, slow             --              +2.808 / +0.218 ns
capture setup / hold, fast             --              +7.222 / +0.071 ns
capture recovery / removal, slow       --              +3.010 / +20.126 ns
capture recovery / removal, fast       --              +7.328 / +20.030 ns
worst data transition                  0.592 ns        0.540 ns
clock skew, insertion (sign-off)       0.225, 2.01 ns  0.222, 2.007 ns
IR drop                                0.361 mV        0.361 mV
DRC, LVS, antenna                      0, pass, 0      0, pass, 0
frozen against the 1.3 DEF             --              7,705 cells listed, 0 others
logic cells                            --              57,683
coverage, lines and branches           98.5%, 98.4%    98.5%, 98.4%
mutants, all and control               26/30, 20/20    26/30, 20/20
planted faults                         4 of 4          4 of 4
bench CPU                              27.8 s          33.1 s, 30.2 s recording
power, whole                           16.128 mW       16.169 mW
power, acquisition                     21.547 mW       21.573 mW
power, tracking                        14.662 mW       14.723 mW
=====================================  ==============  ==============

The power windows moved onto the events of the workload of releases 1.3 and
1.4 (START at 3,633 ns, handover at 306,213 ns), and each met its goal
(21.7, 28.05 and 15.15 mW). Tracking rose by 0.06 mW, in the repair-buffer
class that holds the delay cells on the status copy, which the status
handshake refreshes in every mode.

The setup slack is on ``u_canceller.u_fir.update_x_q[1][4]`` to
``gradient_i[1][24]``, a path the ECOs did not touch. The walk decision's
compare chain, which the functional ECO rebuilt, is not among the five
worst ``clk`` endpoints of sign-off's report, all of them in the filter. The worst
hold, +0.071 ns at the fast corner in every mode, is an accumulator SRAM's
data input, and the worst crossing endpoint in capture at the fast corner
is +0.091 ns with the 0.3 ns of skew counted. The rtl check rests 937 of
21,235 compare points on its 64 random runs of 20,000 cycles, as in release
1.3, and the equiv check proves all 6,389 registers against the netlist of
1.3 with the new cones. The crossings check found one crossing that only
capture has, ``presetn`` into the first stage of its ``clk`` synchronizer,
and the configuration lists it as a reset crossing of that mode.

The own scripts of ``make signoff`` all passed: the keep-out checks and
their planted shapes, the scan shift of the four chains of 1,597 flops, the
scan rules, 64 capture patterns with 408,832 bits matched, the four-state
reset simulation, and the views against flat timing (``runs/views-08.rst``).
The capture timing met 0.3 ns at every corner (``runs/capture-02.rst``), the
correlated parasitics matched sign-off's on every net
(``runs/correlation-01.rst``), and no data net is above 0.54 ns.
