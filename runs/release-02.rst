release-02: release 1.1
=======================

``signoff run signoff/pcec.toml --release`` ran on the build of
``signoff-07``, in the clean clone of commit ``6bd33eb``, right after
``make signoff``. A release allows nothing open, and its faults check plants
every listed fault, so the four faults of the new bench checks were caught
again. It took 32 minutes::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        16 of 16 items passed, 140 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  PASS  lvs          11 of 11 items passed, 1666 s
  PASS  drc          3 of 3 items passed, 1776 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       4 of 4 items passed, 155 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec: 31 passed; not applicable: lock, frozen, levels

Every figure equals that of ``signoff-07``, and the same four mutants
survive. The release's DRC leaves out the kit's extra rules, which
``signoff-07`` ran and passed on the same GDS. The note on the runs' time
stands as an open item of the release (``doc/release.rst``).
