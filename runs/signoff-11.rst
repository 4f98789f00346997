Signoff-11: release 1.3 signs off at its final commit
=====================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``2ab1625`` with an
empty ``build/``. The commit differs from that of ``signoff-10`` only in the
scan description, which gained the ``[skew]`` section with the
``clk``-to-``pclk`` pin skew that shift and capture tolerate, and in the views'
first lines, which name the new layout commit ``32b46e6``. The layout came
out the same: the DEFs of releases 1.2 and 1.2.1 matched their checksums,
and the released DEF equals that of ``signoff-10`` byte for byte. It took
44 minutes 38 seconds, 29 of them in sign-off's DRC.

The verdict::

  PASS  bench        16 of 16 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 185 s
  PASS  frozen       8 of 8 items passed, 215 s
  PASS  gatesim      24 of 24 items passed, 501 s
  PASS  mutants      2 of 2 items passed, 542 s
  PASS  lvs          11 of 11 items passed, 581 s
  PASS  rtl          7 of 7 items passed, 712 s
  PASS  drc          3 of 3 items passed, 1718 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_metal: 32 passed; not applicable: lock, levels

Every figure of ``runs/signoff-10.rst`` repeats: setup +0.485 ns, hold
+0.056 ns, worst transition 0.592 ns, IR drop 0.361 mV, mutants 26 of 30
and 20 of 20, coverage 98.5% and 98.4%, and the power windows 14.662, 21.547
and 16.128 mW with their goals met. The own scripts passed as there, and
the capture timing on sign-off's parasitics met 0.11 and 0.05 ns. The bench
took 27.8 s of CPU (32.0 s in ``signoff-10``, on a busier machine). The
release run on this build is ``runs/release-05.rst``.
