Release-06: the release run of 1.4
==================================

``signoff run signoff/pcec_hold.toml --release`` ran on the build of
``signoff-12`` (clean clone of ``db07508``), with the row of
``runs/signoff.csv`` that the recording run had written, and took 19 minutes
49 seconds::

  PASS  bench        16 of 16 items passed, 197 s
  PASS  frozen       8 of 8 items passed, 433 s
  PASS  rtl          7 of 7 items passed, 708 s
  PASS  drc          3 of 3 items passed, 782 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  mutants      2 of 2 items passed, 850 s
  PASS  faults       4 of 4 items passed, 330 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_hold: 32 passed; not applicable: lock, levels

Release 1.4 passes at the release bars, with nothing open, and its main
figures agree with the recorded row: setup +0.446 ns, hold +0.071 ns and
16.17 mW on the workload. The release run leaves out the kit's extra DRC
rules, which the runs of ``signoff-12`` ran on the same GDS with 0
violations, and the density rules, which the configuration leaves to the
chip's fill. ``lock`` is not applicable in the clone, and ``signoff lock`` in
the project's folder gives LOCK PASS with the limits that name the capture
mode. The bench took 31.4 s of CPU in this run, and the mutant check caught
26 of 30 (survivors 0, 5, 16 and 23) and 20 of 20 in control logic.
