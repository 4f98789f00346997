Signoff-10: release 1.3 signs off from a clean clone
====================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``f9cb692`` with
an empty ``build/``. It rebuilt the layouts of releases 1.2 and 1.2.1 from
``rtl/`` with the patches of ``eco/`` reversed, and ``make layout-check``
found both DEFs equal to the released ones byte for byte. It then applied the
functional ECO of 1.3 (``runs/eco-02.rst``) and checked its frozen table, made
the keep-out change (``runs/keepout-01.rst``) and its checks, ran the own
scripts, wrote the views, ran the whole sign-off of
``signoff/pcec_metal.toml``, timed capture on sign-off's parasitics, and ran
the three power windows. It took 48 minutes, 29 of them in sign-off's DRC.

The verdict::

  PASS  bench        16 of 16 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 147 s
  PASS  coverage     3 of 3 items passed, 212 s
  PASS  frozen       8 of 8 items passed, 281 s
  PASS  gatesim      24 of 24 items passed, 583 s
  PASS  mutants      2 of 2 items passed, 620 s
  PASS  lvs          11 of 11 items passed, 669 s
  PASS  rtl          7 of 7 items passed, 864 s
  PASS  drc          3 of 3 items passed, 1756 s
  PASS  faults       4 of 4 items passed, 264 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcec_metal: 32 passed; not applicable: lock, levels

``lock`` is not applicable in a clone outside the project's folder, and
``signoff lock`` in the project's folder gives LOCK PASS. ``levels`` has no
hardened block to judge. The pending list is empty.

=================================  ======================  ======================
figure                             signoff-09 (1.2.1)      signoff-10 (1.3)
=================================  ======================  ======================
setup slack, ``clk``, slow         +0.485 ns               +0.485 ns
hold slack, worst                  +0.071 ns               +0.056 ns (shift, fast)
scan shift setup                   +18.43 ns               +18.46 ns
worst transition, slow             0.587 ns                0.592 ns
skew, insertion (sign-off)         0.227, 1.97 ns          0.225, 2.01 ns
skew, insertion (clock report)     0.404, 2.198 ns         0.404, 2.217 ns
cells added by the last change     94 (removed 69)         14 buffers (keep-out),
                                                           450 and 12 taps (ECO)
utilization                        59.7%                   59.8%
power on the workload              16.08 mW                16.13 mW
IR drop                            0.030%                  0.030% (0.361 mV)
DRC, antenna, LVS                  0, 0, pass              0, 0, pass
mutants, all and control           26 of 30, 20 of 20      26 of 30, 20 of 20
coverage, lines and branches       98.5%, 98.4%            98.5%, 98.4%
bench CPU, twelve runs             33.1 s                  32.0 s
latency, handover, throughput      9, 51, 8.00             9, 51, 8.00
=================================  ======================  ======================

The worst transition, 0.592 ns against the 0.6 ns limit, lies on
``eco13_cell_383/C``, in the new logic of the functional ECO. Both ECO
stages repair to the slew margin on the layout tool's own extraction, whose
slow corner reads about 10% less than sign-off's, so such nets pass with
little to spare. The hold slack fell by 15 ps, on the crossing
``u_apb_regs.config_hold[4]`` to ``u_apb_regs.u_cdc.active_config[4]``
that shift times as a path, because the ``clk`` root runs round the
keep-out (``runs/keepout-01.rst``). No slack fell by more than 20 ps.

The frozen check of ``signoff/pcec_metal.toml`` passed with ``base_layers``:
against the layout of the functional ECO, only the 14 buffers and the fill
cells listed in its table changed, and 271 nets were routed again. The
frozen check of ``signoff/pcec_eco13.toml`` held the functional ECO to the
layout of 1.2.1 (425 removed cells listed). ``synth_cells`` (59,045) counts
the netlist of 1.2.1 with the new cones, in which the replaced cones stay
unconnected (``runs/eco-02.rst``).

The own scripts passed: the placed design checks, the floorplan check and
the equivalence of the placed netlist of the base flow, the layout check,
the keep-out checks with their planted shapes, the clock report (``clk``
0.404 ns skew and 2.217 ns insertion, ``pclk`` 0.129 and 2.104 ns), the scan
shift of the four chains of 1,597 flops, the scan rule check, the capture
simulation (64 patterns, 408,832 bits, 0 mismatches), the four-state reset
simulation of the final netlist and of ``rtl/``, the views with their checks
(the views against flat timing within 40 ps, and refused with one arc moved
by 50 ps), and the capture timing on sign-off's parasitics:

======  ==================  =================  ===============
corner  ``pclk`` late (ns)  ``clk`` late (ns)  stated (ns)
======  ==================  =================  ===============
slow    0.244               0.116              0.11, met
fast    0.125               0.056              0.05, met
======  ==================  =================  ===============

The power windows in the same make, with their files unchanged from release
1.2: tracking 14.662 mW, acquisition 21.547 mW and the whole workload
16.128 mW, each goal met (the tracking goal is at most 15.15 mW). The
``workload`` run's stimulus is unchanged, but its events now come 138 ns
later than in release 1.2.1 (START at 3,633 ns, handover at 306,213 ns),
because ``STATUS[3]`` now stays 1 after the run's opening ``rst_n`` until the
first copy of the ``clk``-domain registers lands, and the bench waits for it.
The windows therefore start and end 138 ns ahead of the events, so the
acquisition window takes 140 ns of the idle time before START and the
tracking window 69 ns of the handover. The tracking figure rose by 0.012 mW.

The bench's 32.0 s is under the 40 s that the runs keep to. The release run
on this build is ``runs/release-05.rst``.
