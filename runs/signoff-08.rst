signoff-08: the release 1.2 layout from a clean clone
=====================================================

``make signoff`` ran from a clean clone of commit ``5e7d635`` with an empty
build folder and 8 threads. The layout inputs are those of ``04b3016``, the
bench and its vectors those of ``46b2340`` (locked). It rebuilt every result
from the committed files, ran the own scripts, wrote the views, ran the
whole sign-off, then the three power windows and their report, in 47
minutes, of which DRC took 36::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        16 of 16 items passed, 89 s
  PASS  coverage     3 of 3 items passed, 126 s
  PASS  gatesim      24 of 24 items passed, 611 s
  OPEN  mutants      1 of 2 items passed, 718 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  lvs          11 of 11 items passed, 900 s
  PASS  drc          3 of 3 items passed, 2163 s
  PASS  faults       4 of 4 items passed, 71 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN pcec (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, levels

The verdict is OPEN, not PASS: every check passed but the mutant check,
whose item stands in ``signoff/pending``. Its new survivor, ``op_rx_zero[2]``
stuck at 0 in the seed unit, changes no output (``tb/README.rst``), the
proof did not decide it, and the bench is locked for release 1.2. The lock
check is not applicable in a clone outside the project's folder, and
``signoff lock`` in the project's folder passed (``LOCK PASS``). The own
scripts passed in the same run (scan shift through the four chains of
1,597 flops, the four-state reset simulation, the clock and trunk reports
and the floorplan check). The ``FAIL`` line that ``make views`` prints is
its own check refusing a view with an arc removed, as it must.

The power windows of the same build::

  figures: ... power_mw=16.074      (pcec-whole)
  figures: ... power_mw=21.453      (pcec-acquisition)
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=14.647      (pcec-tracking)

==================================  ================  ================
figure                              signoff-07 (1.1)  signoff-08 (1.2)
==================================  ================  ================
commit                              6bd33eb           5e7d635
setup, func, slow                   +0.451 ns         +0.485 ns
setup, shift, slow                  +18.31 ns         +18.43 ns
hold, fast                          +0.050 ns         +0.071 ns
clock skew, latency (sign-off)      0.204, 1.75 ns    0.228, 1.97 ns
clock slew at register pins         --                96 ps (typical)
IR drop                             0.030%            0.030% (0.361 mV)
power, workload                     21.7 mW           16.07 mW
power, tracking window              20.20 mW          14.65 mW
lines, branches covered             98.5%, 98.4%      98.5%, 98.4%
mutants, control                    86.7%, 100%       83.3%, 100%
gate simulation items               24                24
handover, latency (cycles)          51, 9             51, 9
runs' CPU time                      43.1 s            34.3 s
cells synthesized, placed           56,910, 67,293    58,718, 69,792
utilization                         59.0%             59.7%
DRC, LVS                            0, pass           0, pass
==================================  ================  ================

The runs' CPU time is sign-off's ``rtl_simulation_s``. It fell under the 40 s
that the runs should keep to, but partial runs of the same RTL earlier the
same day read 41 to 45 s, so the figure follows the machine's load as much
as the RTL. The rtl check notes that 937 of its 21,235 compare points rest
on 20,000 random cycles rather than a proof. Whether the run of 1.1 had the
same note was not looked up.

Not run: the kit's stricter antenna deck of the machine's notes, and any
timing of the chip with the views.
