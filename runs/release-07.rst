Release-07: the release run of 1.5
==================================

``signoff run signoff/pcec_echo.toml --release`` ran on the build of
``signoff-14`` (commit ``022a7e2``), with the row of ``runs/signoff.csv``
that ``signoff-13`` had written, and took 29 minutes::

  PASS  bench        16 of 16 items passed, 447 s
        note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  PASS  frozen       8 of 8 items passed, 267 s
  PASS  rtl          7 of 7 items passed, 651 s
  PASS  drc          3 of 3 items passed, 706 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  gatesim      24 of 24 items passed, 1044 s
  PASS  mutants      2 of 2 items passed, 1076 s
  PASS  faults       4 of 4 items passed, 676 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_echo: 32 passed; not applicable: lock, levels

Release 1.5 passes at the release bars, with nothing open, and its main
figures agree with the recorded row: setup +0.446 ns, hold +0.071 ns and
16.177 mW on the workload. The mutant check caught 26 of 30 (survivors 0, 5,
10 and 23) and 20 of 20 in control logic. The release run leaves out the
kit's extra DRC rules, which ``signoff-14`` ran on the same GDS with 0
violations, and the density rules, which the configuration leaves to the
chip's fill. ``lock`` is not applicable in the clone, and ``signoff lock`` in
the project's folder gives LOCK PASS. The bench took 45 s of CPU in this
run, over the 40 s that the sign-off command asks for.
