Release-04: the release run of 1.2.1
====================================

``signoff run signoff/pcec_eco.toml --release`` ran on the build of
``signoff-09`` (clean clone of ``bf8b084``) and took 18 minutes 50 seconds::

  PASS  bench        16 of 16 items passed, 112 s
  PASS  frozen       7 of 7 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 732 s
  PASS  drc          3 of 3 items passed, 881 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 957 s
  PASS  faults       4 of 4 items passed, 166 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_eco: 32 passed; not applicable: lock, levels

Release 1.2.1 passes at the release bars, with nothing open. The release run
leaves out the kit's extra DRC rules, which the whole run ``signoff-09``
ran on the same GDS with 0 violations. ``lock`` is not applicable in the
clone, and ``signoff lock`` in the project's folder gives LOCK PASS. The
bench took 26.3 s of CPU in this run. CI (``.ci/run`` from a clean clone of
``d13aa1c`` with an empty HOME) passed all 7 steps in 10 minutes 17 seconds,
the function checks on the ECO's RTL among them.
