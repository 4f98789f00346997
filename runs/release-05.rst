Release-05: the release run of 1.3
==================================

``signoff run signoff/pcec_metal.toml --release`` ran on the build of
``signoff-11`` (clean clone of ``2ab1625``) and took 19 minutes 46 seconds::

  PASS  bench        16 of 16 items passed, 160 s
  PASS  frozen       8 of 8 items passed, 340 s
  PASS  mutants      2 of 2 items passed, 828 s
  PASS  drc          3 of 3 items passed, 901 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  rtl          7 of 7 items passed, 932 s
  PASS  faults       4 of 4 items passed, 248 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_metal: 32 passed; not applicable: lock, levels

Release 1.3 passes at the release bars, with nothing open. The release run
leaves out the kit's extra DRC rules, which the whole run ``signoff-11``
ran on the same GDS with 0 violations, and the density rules, which the
configuration leaves to the chip's fill (``runs/keepout-01.rst``, *Density*).
``lock`` is not applicable in the clone, and ``signoff lock`` in the
project's folder gives LOCK PASS. The bench took 31.3 s of CPU in this run,
and the mutant check caught 26 of 30 (survivors 0, 5, 16 and 23) and 20 of 20
in control logic. CI (``.ci/run`` from a clean clone of ``2ab1625`` with an
empty HOME) passed all 7 steps in 10 minutes 33 seconds, the reversal test
and the function checks on ``rtl/`` among them.
