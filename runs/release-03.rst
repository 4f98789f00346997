release-03: release 1.2
=======================

``signoff run signoff/pcec.toml --release --out build/signoff/release`` ran
on the build of ``signoff-08``, in the clean clone of commit ``5e7d635``,
right after ``make signoff``. A release allows nothing open, so the mutant
item of ``signoff/pending`` fails it. It took 20 minutes::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        16 of 16 items passed, 107 s
  PASS  gatesim      24 of 24 items passed, 767 s
  FAIL  mutants      1 of 2 items passed, 903 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  lvs          11 of 11 items passed, 1069 s
  PASS  drc          3 of 3 items passed, 1130 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       4 of 4 items passed, 67 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL pcec (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels

Every other check passed, and every figure equals that of ``signoff-08``
(setup +0.485 ns, hold +0.071 ns, 16.07 mW on the workload, DRC 0). The
release's DRC leaves out the kit's extra rules, which ``signoff-08`` ran and
passed on the same GDS. The bench's runs took 35.6 s of CPU time
(``rtl_simulation_s``). The failing item is the one that ``signoff-08``
lists as open: the mutant draw of the 1.2 RTL holds a survivor that changes
no output, and the locked bench cannot take a test for it
(``tb/README.rst``).

CI (``.ci/run`` in a clean clone of ``907c4c9`` with an empty home folder)
passed its six steps in 13.7 minutes while this run was going on.
