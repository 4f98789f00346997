signoff-04: the first whole run that passes
===========================================

``make signoff`` ran from a clean clone of commit ``9ea0458`` (the RTL of
``7ddda9d``, the locked limits with the outline goal on ``die_area_um2``),
with an empty build folder and 8 threads. It rebuilt every result from the
committed files in 66 minutes: synthesis to the ECO stage in about 4 minutes,
the own scripts, and the sign-off run, of which DRC took 62 minutes::

  Scan chain trace: all 5442 flops in 4 chains
  Scan shift simulation: PASS
  PASS  lvs          11 of 11 items passed, 1436 s
  PASS  drc          3 of 3 items passed, 3696 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The reset simulation passed on the final netlist and on the RTL, and the
floorplan, placement and routed-stage checks all passed. The figures equal
those of ``signoff-03`` (setup +0.327 ns in ``func`` at the slow corner, hold
+0.079 ns at the fast corner, ``die_area_um2`` 3,328,609 against the goal of
3,328,600 to 3,328,610). The pending list still held the project rows of
design review findings S1, S5 and F6, which the verdict does not count,
so this run signs off the layout of ``7ddda9d`` with those three functions
missing. They are built by the RTL change that follows.
