signoff-07: the 1.0 layout with the release 1.1 bench
=====================================================

``make signoff`` ran from a clean clone of commit ``6bd33eb`` with an empty
build folder and 8 threads. The RTL (``a5dd8cc``) and the layout inputs
(``e2f7f11``) are those of release 1.0, and the bench has the runs
``walk_upper`` and ``decide`` (``runs/function-04.rst``). It rebuilt every
result from the committed files in 80 minutes, of which DRC took 68, and the
pending list was empty::

  PASS  rebuilt      4 of 4 items passed, 3 s
  PASS  bench        16 of 16 items passed, 171 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 262 s
  PASS  gatesim      24 of 24 items passed, 1228 s
  PASS  mutants      2 of 2 items passed, 1329 s
  PASS  lvs          11 of 11 items passed, 1732 s
  PASS  drc          3 of 3 items passed, 4054 s
  PASS  faults       4 of 4 items passed, 122 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec: 31 passed; not applicable: lock, frozen, levels

The faults check is new in this run. It planted the four patches of
``tests/cases/faults`` in copies of the project and saw the bench fail on
each. The lock check is not applicable in a clone outside the project's own
folder. The own scripts passed in the same run (scan shift through all four
chains, the four-state reset simulation, the clock and trunk reports and the
floorplan check), and ``make views`` wrote views equal to the committed ones.
The ``FAIL`` line that ``make views`` prints is its own check refusing a view
with an arc removed, as it must.

The same layout gives the same layout figures. The bench figures move with
the new runs:

==================================  ================  ================
figure                              signoff-05        signoff-07
==================================  ================  ================
commit                              9f5e4d1           6bd33eb
bench runs                          10                12
setup, func, slow                   +0.451 ns         +0.451 ns
setup, shift, slow                  +18.31 ns         +18.31 ns
hold, fast                          +0.050 ns         +0.050 ns
clock skew, latency (sign-off)      0.204, 1.75 ns    0.204, 1.75 ns
IR drop, power                      0.030%, 21.7 mW   0.030%, 21.7 mW
lines, branches covered             98.2%, 98.1%      98.5%, 98.4%
mutants, control                    86.7%, 100%       86.7%, 100%
gate simulation items               20                24
handover, latency (cycles)          51, 9             51, 9
runs' CPU time                      37.8 s            43.1 s
DRC, LVS                            0, pass           0, pass
==================================  ================  ================

The mutant draw is unchanged, because the RTL is, and the same four
survivors stay (``tb/README.rst``). The runs' CPU time is over the 40 s that
they should keep to. Run ``signoff-06``, the same whole sign-off of commit
``ef29750`` earlier that morning with the bench of 1.0, also ended in
SIGNOFF PASS (30 passed), and its ten runs took 42.2 s. The machine, more
than the two new runs (about 2.2 s in bench checks), accounts for the rise
from ``signoff-05``.
