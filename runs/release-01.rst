release-01: release 1.0
=======================

``signoff run signoff/pcec.toml --release`` ran on the build of
``signoff-05``, in the clean clone of commit ``9f5e4d1``, right after
``make signoff``. A release allows nothing open, so the empty pending list
is part of its verdict. It took 31 minutes::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        14 of 14 items passed
  PASS  lvs          11 of 11 items passed, 1729 s
  PASS  drc          3 of 3 items passed, 1841 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec: 30 passed; not applicable: lock, frozen, levels, faults

Every figure equals that of ``signoff-05``. The release's DRC leaves out the
kit's extra rules, which ``signoff-05`` ran and passed on the same GDS, so
the layout is clean under both decks. No fault is listed for the project, so
the release ran none.
