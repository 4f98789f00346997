signoff-05: the closure layout signs off
========================================

``make signoff`` ran from a clean clone of commit ``9f5e4d1`` (the RTL of
``a5dd8cc``, the layout inputs of ``e2f7f11``, the figures recorded from the
partial run of the same layout) with an empty build folder and 8 threads. It
rebuilt every result from the committed files in 73 minutes: the flow from
synthesis to the ECO stage, the power feeds, the trunk and clock reports, the
scan shift and reset simulations, the hand-off views, and the sign-off run,
of which DRC took 65 minutes. The pending list was empty::

  Floorplan check: all passed
  Routed stage checks (5_route, func): all passed
  Scan shift simulation: PASS
  Reset check: 1333 clk and 534 pclk cycles checked, 0 errors
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        14 of 14 items passed, 87 s
  PASS  mutants      2 of 2 items passed, 1057 s
  PASS  lvs          11 of 11 items passed, 1496 s
  PASS  drc          3 of 3 items passed, 3887 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec: 30 passed; not applicable: lock, frozen, levels, faults

The lock check is not applicable in a clone outside the project's own folder,
where the locked limits cannot be compared. It passed (2 of 2) in the partial
run with ``--record`` in the project's folder at the same limits. DRC notes
that density was not checked. The ``FAIL`` line that ``make views`` prints
is its own check refusing a view with an arc removed, as it must.

==================================  ================  ================
figure                              signoff-04        signoff-05
==================================  ================  ================
RTL                                 7ddda9d           a5dd8cc
synthesized cells                   47,956            56,910
placed cells, utilization           57,253, 54.7%     67,293, 59.0%
setup, func, slow                   +0.327 ns         +0.451 ns
setup, shift, slow                  +18.45 ns         +18.31 ns
hold, fast                          +0.079 ns         +0.050 ns
clock skew, latency (sign-off)      0.250, 1.86 ns    0.204, 1.75 ns
IR drop, power                      0.045%, 20.1 mW   0.030%, 21.7 mW
lines, branches covered             97.3%, 96.0%      98.2%, 98.1%
mutants, control                    86.7%, 85%        86.7%, 100%
handover, latency (cycles)          53, 9             51, 9
DRC, LVS                            0, pass           0, pass
==================================  ================  ================

Every figure lay within 2% of ``runs/signoff.csv``, so the layout rebuilt
from a clean checkout is the one whose figures were recorded, and the views
it wrote equal the committed ones.
