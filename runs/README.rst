Runs
====

Every run that decided something is listed here, failed ones too. Timing is
at the slow corner with the SDC's derates and uncertainty, with ideal clocks
before the tree and propagated clocks after it. WNS is the worst setup slack
of the mode (a positive figure is the worst slack of the ``clk`` group). Hold
is the worst hold slack over both modes and corners.

==============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================
run             commit      stage reached   WNS func   TNS func   WNS    hold      over-  DRC           area (cells, macros, um2)
                                                                  shift            flow
==============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================
synth-01        d2c608b     synthesis       (+0.11)    --         --     --        --     --            48,787 cells, 1,642,000
place-01        d2c608b     placement       -0.847     -4.371     met    --        --     --            1,779,000 (54%)
place-02        e943c7d     placement       +0.324     0          met    --        --     --            1,761,513 (53%)
place-03        32f4ead     placement       +0.527     0          met    --        --     --            1,742,561 (54%)
place-04        b22186c     placement       +0.525     0          met    --        --     --            46,525 cells, 1,745,087 (54%)
place-05        7ddda9d     placement       +0.523     0          met    --        --     --            47,964 cells, 1,766,900 (53%)
cts-01          --          global route    +0.441     0          met    -0.633    0      --            --
route-01        --          final, ECO      +0.444     0          met    +0.060    0      0             57,012 cells, 1,793,181 (55%)
signoff-01      2b478d4     whole sign-off  --         --         --     --        --     --            stopped: SRAMs on gated clock leaves
route-02        0db0dad     final, ECO      +0.327     0          +18.4  +0.079    0      0             57,248 cells, 1,795,859 (55%)
signoff-02      0db0dad     whole sign-off  +0.327     0          +18.4  +0.079    0      0             all checks pass; stale pending rows
signoff-03      a151142     whole sign-off  +0.327     0          +18.4  +0.079    0      0             29 pass; record lacked 4 figures
signoff-04      9ea0458     whole sign-off  +0.327     0          +18.4  +0.079    0      0             SIGNOFF PASS, from a clean clone
route-03        d973afe     final, ECO      +0.451     0          met    +0.050    0      --            67,293 cells, 59.0% (closure RTL)
signoff-05      9f5e4d1     whole sign-off  +0.451     0          +18.3  +0.050    0      0             SIGNOFF PASS, empty pending list
release-01      9f5e4d1     release         +0.451     0          +18.3  +0.050    0      0             SIGNOFF PASS at the release bars
signoff-06      ef29750     whole sign-off  +0.451     0          +18.3  +0.050    0      0             SIGNOFF PASS, 1.0 bench, signoff 1.6
function-04     6bd33eb     bench           --         --         --     --        --     --            12 runs pass on the 1.0 RTL, 45 s
signoff-07      6bd33eb     whole sign-off  +0.451     0          +18.3  +0.050    0      0             SIGNOFF PASS, 1.1 bench, 4 faults caught
release-02      6bd33eb     release         +0.451     0          +18.3  +0.050    0      0             SIGNOFF PASS at the release bars
power-01        46b2340     power windows   +0.451     0          +18.3  +0.050    0      --            tracking 20.20 mW (1.1 layout)
power-02        04b3016     power windows   +0.485     0          +18.4  +0.071    0      --            tracking 14.65 mW, goal met
views-03        04b3016     views           --         --         --     --        --     --            rx setup -0.134 ns, 502 trunk nets
signoff-08      5e7d635     whole sign-off  +0.485     0          +18.4  +0.071    0      0             SIGNOFF OPEN: mutants 25 of 30
release-03      5e7d635     release         +0.485     0          +18.4  +0.071    0      0             SIGNOFF FAIL: the open mutant item
function-05     7848905     bench, mutants  --         --         --     --        --     --            26 of 30 mutants, 12 runs in 28.9 s
equivalence-02  d321eaf     filter proof    --         --         --     --        --     --            ring line equal to 1.1 at the ports
eco-01          acab425     functional ECO  +0.485     0          --     +0.071    0      --            94 cells added, 69 removed, frozen
views-04        acab425     views           --         --         --     --        --     --            dly_valid 22 ps later, others 6 ps
signoff-09      bf8b084     whole sign-off  +0.485     0          +18.4  +0.071    0      0             SIGNOFF PASS, release 1.2.1, ECO
release-04      bf8b084     release         +0.485     0          +18.4  +0.071    0      0             SIGNOFF PASS at the release bars
capture-01      --          capture timing  --         --         +18.4  +0.071    --     --            pin skew 0.15 ns slow, 0.07 ns fast
views-05        --          views           --         --         --     --        --     --            1.2.1 layout: shift views, flat within 38 ps
function-06     f9cb692     bench, mutants  --         --         --     --        --     --            26 of 30 mutants, mutant 10 caught
eco-02          580bbc1     functional ECO  +0.485     0          +18.4  +0.071    0      --            1.3 ECO: 450 cells in, 425 out
keepout-01      580bbc1     metal change    +0.485     0          +18.5  +0.056    0      0             202 nets round the keep-out, 14 buffers
views-06        580bbc1     views           --         --         --     --        --     --            shift views, flat within 38 ps
signoff-10      f9cb692     whole sign-off  +0.485     0          +18.5  +0.056    0      0             SIGNOFF PASS, release 1.3
signoff-11      2ab1625     whole sign-off  +0.485     0          +18.5  +0.056    0      0             SIGNOFF PASS, release 1.3, final commit
release-05      2ab1625     release         +0.485     0          +18.5  +0.056    0      0             SIGNOFF PASS at the release bars
views-07        c4e1ddc     views           --         --         --     --        --     --            capture views, 201 arcs padded, 2.2 to 31.6 ps
eco-03          bd990ff     functional ECO  +0.446     0          +18.4  +0.071    0      --            1.4 ECO: 311 cone cells in, 249 out
hold-01         bd990ff     hold ECO        +0.446     0          +18.4  +0.071    0      0             443 delay cells, 60 buffers, 7,898 um2
views-08        db07508     views           --         --         --     --        --     --            3 modes, +1.4/-23.2 ps, none padded
capture-02      db07508     capture timing  --         --         +18.4  +0.071    --     --            0.3 ns skew met, 0.385 ns at fast
correlation-01  db07508     parasitics      --         --         --     --        --     --            correlated = sign-off on every net
signoff-12      db07508     whole sign-off  +0.446     0          +18.4  +0.071    0      0             SIGNOFF PASS, release 1.4, 3 modes
release-06      db07508     release         +0.446     0          +18.4  +0.071    0      0             SIGNOFF PASS at the release bars
eco-04          a66529d     functional ECO  +0.446     0          +18.4  +0.071    0      0             1.5 ECO: 14 cells in (3 registers), 3 out, 3 hold cells
views-09        204391d     views           --         --         --     --        --     --            3 modes, +1.4/-23.2 ps, none padded
signoff-13      204391d     whole sign-off  +0.446     0          +18.4  +0.071    0      0             SIGNOFF FAIL on mutants (25 of 30), all else passes
signoff-14      022a7e2     whole sign-off  +0.446     0          +18.4  +0.071    0      0             SIGNOFF PASS, release 1.5, 26 of 30
release-07      022a7e2     release         +0.446     0          +18.4  +0.071    0      0             SIGNOFF PASS at the release bars
signoff-15      300a02b     whole sign-off  +0.446     0          +18.4  +0.070    0      0             SIGNOFF PASS, release 1.6, 26 of 30
==============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================

Runs power-01 and power-02 are the sign-off power check in three windows of
the workload run (``make power-windows``). The other figures of their rows
are those of the layout's sign-off run (``signoff-07`` and ``signoff-08``).
``power-02`` also records ten layouts of the steps between the two, each
with its windows, clock report and setup slack.

Run place-05 is the flow of a CI run from a fresh clone (``make ci``, 12
minutes in all, ``5 passed, 0 failed``), after the mean removal of design
review S4 added 1,400 cells to the feature extractors. In the same CI run the
mutants check caught 26 of 30 mutants over all modules and 17 of 20 in control
logic (limits 85% and 70%). The survivors are a zero test in the timing-phase
divider, the frequency-tracking reference gate, the core-reset echo of the
register file's handshake (two mutants), the LFSR clock gate of lane 2, a
sequencer step compare and a seed gate in the canceller.

Runs cts-01 and route-01 used the RTL of ``7ddda9d`` with the clock tree,
routing, final and ECO stages. The figures of route-01 are sign-off's
(``--only slack,electrical,clocks,placement,routing,antenna``, all six pass)
on the final DEF. The hold figure of cts-01 is scan shift at global routing,
before the ``pclk`` tree was balanced.

The synthesis figure in parentheses is the synthesis tool's own estimate of
the layout, not a placed timing.

Records
-------

- ``place-01.rst``: scan ports timed against the wrong clock in func.
- ``place-03.rst``: twelve taps, and the outline derived again.
- ``function-02.rst``: the testbench on the RTL, and the faults it found.
- ``equivalence-01.rst``: the proof that ran out at 12 taps.
- ``signoff-01.rst``: SRAMs hung on gated clock leaves, found by the workload on the final netlist.
- ``signoff-02.rst``: the whole sign-off run of the routed layout.
- ``signoff-03.rst``: every check passes but the record.
- ``signoff-04.rst``: the first whole run that passes, from a clean clone.
- ``views-01.rst``: the hand-off views that stand alone.
- ``pins-01.rst``: the pins spread over their edges.
- ``cells-01.rst``: where the added cells come from, and the SRAM hold buffers.
- ``route-03.rst``: the closure RTL in the frozen outline, and the slew fix of the ECO stage.
- ``views-02.rst``: the hand-off views of the closure layout.
- ``signoff-05.rst``: the closure layout signs off from a clean clone.
- ``release-01.rst``: the release run of 1.0.
- ``function-04.rst``: the release 1.1 checks on the 1.0 RTL, their mutants and the runs' time.
- ``signoff-07.rst``: the 1.0 layout signs off with the 1.1 bench, and run ``signoff-06`` with the 1.0 bench.
- ``release-02.rst``: the release run of 1.1.
- ``cts-01.rst``: the SRAMs on the register tree, and ``pclk`` balanced for scan shift.
- ``route-01.rst``: trunk layers, and the scan enable tree that case analysis hid.
- ``power-01.rst``: the power of release 1.1 by window, unit, class and clock gate, and what tracking does not need (``power-01-tables.rst``: the report).
- ``power-02.rst``: the power recovery of release 1.2, step by step, with each change's saving (``power-02-tables.rst``: the report of the released layout).
- ``views-03.rst``: the hand-off views of the release 1.2 layout.
- ``signoff-08.rst``: the release 1.2 layout signs off from a clean clone, with the mutant item open.
- ``release-03.rst``: the release run of 1.2.
- ``function-05.rst``: the bench of release 1.2.1, the mutant survivors answered, and the patience and clock gate measurements.
- ``equivalence-02.rst``: the filter of 1.2 proved equal to that of 1.1, and the compare points that rest on random cycles.
- ``eco-01.rst``: the functional ECO of release 1.2.1 on the routed layout of 1.2.
- ``views-04.rst``: the hand-off views of the release 1.2.1 layout.
- ``signoff-09.rst``: release 1.2.1 signs off from a clean clone.
- ``release-04.rst``: the release run of 1.2.1.
- ``capture-01.rst``: the clock pin skew that scan shift and capture tolerate on the release 1.2.1 layout.
- ``views-05.rst``: shift views, parasitics by corner and the views against flat timing, on the release 1.2.1 layout.
- ``function-06.rst``: the bench of release 1.3, the defects it found and the mutant check.
- ``eco-02.rst``: the functional ECO of release 1.3 on the routed layout of 1.2.1.
- ``keepout-01.rst``: the nets that crossed the keep-out, and the metal change that opens it.
- ``views-06.rst``: the hand-off views of the release 1.3 layout.
- ``signoff-10.rst``: release 1.3 signs off from a clean clone.
- ``signoff-11.rst``: release 1.3 signs off at its final commit.
- ``release-05.rst``: the release run of 1.3.
- ``keepout-01-nets.rst``: the nets that the metal change of release 1.3 routed again.
- ``views-07.rst``: the hand-off views of the release 1.3 layout against flat timing, with the optimistic ports.
- ``eco-03.rst``: the functional ECO of release 1.4 on the routed layout of 1.3.
- ``hold-01.rst`` and ``hold-01-endpoints.rst``: the hold ECO of release 1.4 and its crossing endpoints.
- ``views-08.rst``: the hand-off views of the release 1.4 layout.
- ``capture-02.rst``: the test clock skew that the release 1.4 layout tolerates.
- ``correlation-01.rst``: the flow's parasitics against sign-off's.
- ``signoff-12.rst``: release 1.4 signs off from a clean clone.
- ``release-06.rst``: the release run of 1.4.
- ``eco-04.rst``: the functional ECO of release 1.5 and its hold ECO on the routed layout of 1.4.
- ``views-09.rst``: the hand-off views of the release 1.5 layout.
- ``signoff-13.rst``: release 1.5 from a clean clone, every check but the mutant bar.
- ``signoff-14.rst``: release 1.5 signs off, with the bench's ``rst_n`` pairs that catch mutant 16.
- ``release-07.rst``: the release run of 1.5.
- ``eco-05.rst``: the functional ECO of release 1.6 and its hold ECO on the routed layout of 1.5.
- ``views-10.rst``: the hand-off views of the release 1.6 layout.
- ``signoff-15.rst``: release 1.6 signs off, recording its configuration's row.
