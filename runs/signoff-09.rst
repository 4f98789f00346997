Signoff-09: release 1.2.1 signs off from a clean clone
======================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``bf8b084`` with
an empty ``build/``. It rebuilt the layout of release 1.2 (the DEF equals
the one of ``signoff-08`` byte for byte), applied the functional ECO
(``runs/eco-01.rst``), ran the own scripts, wrote the views, ran the whole
sign-off of ``signoff/pcec_eco.toml`` and then the three power windows. It
took 37 minutes 47 seconds, 28 of them in sign-off's DRC.

The verdict::

  PASS  bench        16 of 16 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  frozen       7 of 7 items passed, 302 s
  PASS  gatesim      24 of 24 items passed, 575 s
  PASS  mutants      2 of 2 items passed, 615 s
  PASS  lvs          11 of 11 items passed, 729 s
  PASS  rtl          7 of 7 items passed, 864 s
  PASS  drc          3 of 3 items passed, 1669 s
  PASS  faults       4 of 4 items passed, 144 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_eco: 32 passed; not applicable: lock, levels

``lock`` is not applicable in a clone outside the project's folder, where
no locked copy of the limits lies beside it. ``signoff lock`` in the project's folder gives
LOCK PASS. ``levels`` has no hardened block to judge. The pending list is
empty.

=================================  ======================  ======================
figure                             signoff-08 (1.2)        signoff-09 (1.2.1)
=================================  ======================  ======================
setup slack, ``clk``, slow         +0.485 ns               +0.485 ns
hold slack, worst                  +0.071 ns               +0.071 ns
scan shift setup                   +18.43 ns               +18.43 ns
skew, insertion (sign-off)         0.228, 1.97 ns          0.227, 1.97 ns
skew, insertion (clock report)     0.404, 2.198 ns         0.404, 2.198 ns
synthesized cells                  58,718                  58,595 (ECO copy)
cells added, removed by the ECO    --                      94, 69 (frozen check)
utilization                        59.7%                   59.7%
power on the workload              16.07 mW                16.08 mW
IR drop                            0.030%                  0.030%
DRC, LVS                           0, pass                 0, pass
mutants, all and control           25 of 30, 20 of 20      26 of 30, 20 of 20
coverage, lines and branches       98.5%, 98.4%            98.5%, 98.4%
bench CPU, twelve runs             34.3 s                  33.1 s
latency, handover, throughput      9, 51, 8.00             9, 51, 8.00
=================================  ======================  ======================

The power windows of ``make power-windows`` in the same make: tracking
14.650 mW, acquisition 21.455 mW and the whole workload 16.077 mW, each goal
met (the tracking goal is at most 15.15 mW). The own scripts passed: the
placed design checks in both modes, the floorplan check, the equivalence of
the placed netlist, the clock report (``clk`` 0.404 ns skew, 2.198 ns
insertion, ``pclk`` 0.130 and 2.103 ns), the scan shift of the four chains
of 1,597 flops through the ECO netlist, and the four-state reset simulation
of the ECO netlist and the patched RTL.

The rtl check keeps its note that 937 of 21,235 compare points rest on
random cycles (``runs/equivalence-02.rst``). The bench's 33.1 s is under the
40 s that the runs keep to, on the loaded machine of a whole run, and about
4.7 s of it goes to the form of the clock gate model
(``runs/function-05.rst``). The release run on this build is
``runs/release-04.rst``.
