# pcec: paired-carrier echo canceller

`pcec` removes a satellite modem's own transmission from its received stream.
Both ends of the link share one carrier, and the satellite returns the
modem's signal with a long delay and a carrier frequency offset. The block
finds the delay with a coarse cyclostationary correlation over 2,048 bins
(four correlator lanes on eight SRAMs) and a fine differential correlation
around the coarse peak. It seeds the frequency and the complex echo gain from
block correlations of the raw samples at the found delay, then cancels the
echo with a 12-tap complex LMS filter fed by an NCO-rotated replica, and walks
its tap window as the echo's delay drifts. It is one flat level on IHP SG13G2
at 116 MHz (`clk`) with an APB register file at 50 MHz (`pclk`).

![Routed layout](doc/pcec_routed.png)

The picture shows the routed layout of release 1.6 (`make final-picture`
on the layout of layout commit `3e32e55`, in the build of `signoff-15`):
the layout of release 1.2 with the functional ECOs of 1.2.1 to 1.6, the
metal change that clears the process monitor's keep-out of every layer (the
empty square left of centre) and the hold ECOs of 1.4 to 1.6, the eight
SRAMs in four rows around it, the lanes in the channels between them, the
canceller and the seed unit in the eastern third, and the pins spread along
their edges.

**Status: release 1.6, signed off.** `make signoff` on commit `300a02b`
ended in SIGNOFF PASS with an empty pending list (`runs/signoff-15.rst`).
Release 1.6 mends a defect of function mode: `rst_n` and then `presetn`
about one `pclk` cycle after `STATUS[3]` rose could let the `clk` side's
link come up for one cycle when two synchronizers took `presetn`'s clears a
cycle apart, so a START or UPDATE written before `rst_n` was taken after
both resets (design review N7). The link now waits a cycle after the core
reset's echo falls, which a fifth functional ECO adds to the 1.5 layout with
one register, and a third hold ECO buffers the nets near the transition
limit (`runs/eco-05.rst`). The bench delays `apb_up` by 1 ns in simulation
to split the synchronizers and fails on the RTL of 1.5, and it holds
`STATUS[3]` to its new lower bound in test mode, which keeps the mutant
check at 26 of 30. A review of the change found N11 to N15, which stay open
(`doc/design_review.rst`). `doc/release.rst` describes the releases.

## Targets and results

Figures are sign-off's own, from the whole run `signoff-14` of release 1.5
on the build of `make signoff` at commit `022a7e2` (layout commit
`a66529d`), unless the row names another run. `signoff-15` of release 1.6
(layout commit `3e32e55`) passed every check again: setup +0.446 ns, hold
+0.070 ns, capture skew tolerated 0.370 / 0.376 ns at the fast corner, no
data net above 0.54 ns, tracking power 14.744 mW (16.190 and 21.594 mW for
the whole workload and acquisition), skew 0.404 ns and 0.132 ns with the
latest arrival at 2.215 ns, mutants 26 of 30 and 20 of 20, chains of 1,597,
1,598, 1,597 and 1,600 flops, and a bench time of 48 s
(`runs/signoff-15.rst`). Release 1.4's figures
(`signoff-12`) are given in parentheses where they changed.

| target | limit | measured (1.4 in parentheses) | run |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | setup slack +0.446 ns | `signoff-14` |
| APB clock | 20 ns | met in the same run | `signoff-14` |
| scan shift | 40 ns | setup slack +18.44 ns | `signoff-14` |
| scan capture | 40 ns, 0.3 ns of skew between the clocks as uncertainty, resets released 20 to 30 ns after the edge | setup +2.80 ns (+2.81), hold +0.071 ns, recovery +3.00 ns (+3.01), removal +20.03 ns | `signoff-14` |
| reset assertion in capture | reaches the other domain's synchronizers before the next edge | +3.69 ns setup or more at every corner and skew (new check) | `signoff-14`, `make capture-timing` |
| hold (slow and fast) | 0.05 ns uncertainty | +0.071 ns worst, an SRAM's data input at the fast corner | `signoff-14` |
| test-mode clock skew | 0.3 ns either order, every corner | tolerated 0.930/0.919 ns at slow, 0.638/0.608 ns at typical, 0.391/0.385 ns at fast (`pclk`/`clk` late) | `signoff-14` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | 0.540 ns worst; no data net above the flow's 0.54 ns on sign-off's parasitics | `signoff-14` |
| flow parasitics | correlated with sign-off's | the hold ECO's extraction equals sign-off's on every net at slow and fast (median 0.951 and 1.204 for the flow's own) | `signoff-14` |
| skew, insertion delay | 0.6 ns, 2.7 ns | 0.404 ns over the 5,901 `clk` pins and 0.127 ns over the 507 `pclk` pins, latest 2.210 ns (`make clock-report`); sign-off's mean `clk` arrival 2.007 ns | `signoff-14` |
| keep-out | free of cells and of every layer of the block | DEF, GDS and abstract clear (`make check-keepout`, `make views`); nothing of the ECOs in it | `signoff-14` |
| views against flat timing | at most 2 ps optimistic and 40 ps pessimistic on any arc in three modes, differences above 20 ps explained | +1.4 ps worst optimism, -23.2 ps worst pessimism, 56 output arcs over 20 ps (54) explained by the view's wire derate; no arc padded | `views-09` |
| clock trunks | Metal4 and Metal5, double width and spacing | 502 trunk nets, none off the rule (`make trunk-report`) | `signoff-14` |
| routing | no overflow, no DRC or antenna violation | routing and antenna checks pass | `signoff-14` |
| static IR drop | 3% per rail | 0.030% (0.361 mV), every strap piece fed at four 200 um crossings | `signoff-14` |
| DRC, LVS | clean | DRC 0 violations (kit deck with extra rules); LVS passes | `signoff-14` |
| power, tracking | at most 75% of 20.20 mW (15.15 mW), typical corner | 14.731 mW (14.723), goal of `signoff/windows/tracking.toml` passes | `signoff-14` |
| power, whole workload and acquisition | at most 21.7 mW and 28.05 mW | 16.177 mW (16.169) and 21.581 mW (21.573) | `signoff-14` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles, also on both netlists | `signoff-14` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `signoff-14` |
| handover | 64 cycles | 51 worst | `signoff-14` |
| LMS update | error of `n` updates the taps of `n + 2` | every cancelled sample bit-exact against the bench's model | `signoff-14` |
| cancellation | 25 dB within 1,500 samples, over an offset of +/-72.5 kHz (`doc/plan.rst`, *Performance*) | worst of 72 model acquisitions 27.7 dB, 1,088 samples, frequency seed within 2.36 kHz | `model/study_seed.py` |
| cells | about 57,000 planned at 12 taps (`doc/plan.rst`, *Budgets*; ceiling 64,000) | 57,683 logic cells in 1.4; the functional ECO of 1.5 added 14 cells (3 of them registers) and removed 3, its repair 2 buffers, and its hold ECO 3 cells | `signoff-14`, `eco-04` |
| utilization | 52% at the floorplan, outline frozen | 59.0% placed, 60.1% final (60.0%) | `signoff-14` |
| frozen layout | the ECO keeps the 1.4 layout but for the cells listed | ports, pins, pin order, outline, clock tree, placement and base layers unchanged but for the 1,721 cells listed, most of them fill | `signoff-14` |
| RTL of record | `rtl/` is the released RTL | the 1.2, 1.2.1, 1.3 and 1.4 DEFs rebuild byte for byte from it (`make layout-check`); a patch that no longer reverses stops the build (`tests/reverse_patches_test.sh`) | `signoff-14`, CI |
| keep-out at placement, pin sides and pitch, macro orientation, chains | as planned | all pass (`make check-floorplan`); chains of 1,597, 1,597, 1,597 and 1,600 flops shift bit for bit (`make scan-sim`); scan rules pass (`make check-scan`); 64 capture patterns match (`make scan-capture`) | `signoff-14` |
| no unknown output after reset | four-state | none on the final netlist and on `rtl/` (`make reset-sim`) | `signoff-14` |
| equivalence | equal | placed netlist proved equal to the reversed RTL; final netlist passes sign-off's equiv and rtl checks | `signoff-14` |
| coverage, mutants, faults | 90% lines and branches; 26 of 30 and 14 of 20 mutants; every planted fault caught | 98.5% and 98.4%; 26 of 30 and 20 of 20 caught; 4 of 4 planted faults caught | `signoff-14` |
| bench time | 40 s for the twelve runs | 44 s (33.1); sign-off notes that over 40 s slows gatesim and mutants | `signoff-14` |

## Power

Power is sign-off's power check on the bench's `workload` run at the typical
corner, in three windows of that run: the whole run, the acquisition (3,633
to 306,213 ns, from the START write to the handover) and tracking (306,282 to
581,907 ns, 4,000 samples). The windows moved by 140 and 138 ns in release
1.4, onto the events of the workload of 1.3 and 1.4, which waits for the
first status copy after the opening reset (`signoff/windows/`).
`make power-windows` runs the three checks and `make power-report` writes
the report by unit, class and clock gate (`flow/power_report.py`). The table
gives release 1.1 (`power-01`) to release 1.2 (`signoff-08`) in mW. Release
1.4 gives 16.169, 21.573 and 14.723 mW (`signoff-12`), 0.04, 0.03 and
0.06 mW above release 1.3, mostly in the delay cells on the status copy,
which the status handshake clocks in tracking too. Release 1.5 gives
16.177, 21.581 and 14.731 mW (`signoff-13`, `signoff-14`), and the workload's events keep
their times.

| row | whole | acquisition | tracking |
|---|---|---|---|
| **total** | 21.693 to 16.074 | 28.050 to 21.453 | 20.203 to 14.647 |
| sequential | 8.184 to 5.607 | 8.239 to 6.654 | 8.146 to 4.330 |
| combinational | 6.458 to 6.492 | 5.107 to 5.167 | 8.085 to 8.094 |
| clock | 4.114 to 3.028 | 4.274 to 3.795 | 3.970 to 2.221 |
| SRAM macros | 2.936 to 0.948 | 10.430 to 5.836 | 0.002 to 0.002 |
| LMS filter | 5.457 to 4.866 | 0.776 to 0.594 | 10.511 to 9.491 |
| clock tree | 3.849 to 2.773 | 3.977 to 3.472 | 3.735 to 2.042 |
| repair buffers | 2.074 to 2.131 | 1.818 to 1.991 | 2.402 to 2.334 |
| correlator | 6.358 to 3.648 | 16.084 to 11.002 | 1.062 to 0.006 |
| canceller, other | 0.434 to 0.233 | 0.297 to 0.078 | 0.599 to 0.410 |
| feature extractors | 1.813 to 1.688 | 3.189 to 3.209 | 0.318 to 0.018 |
| seed unit | 0.597 to 0.196 | 0.789 to 0.378 | 0.416 to 0.003 |
| register file | 0.447 to 0.133 | 0.458 to 0.133 | 0.461 to 0.135 |
| sequencer | 0.420 to 0.240 | 0.418 to 0.431 | 0.450 to 0.042 |
| sample inputs | 0.230 to 0.150 | 0.230 to 0.150 | 0.233 to 0.153 |

In tracking only the LMS filter works, and its five pipeline gates are open
six cycles in eight. The idle units now stop at one gate each, the control
registers follow their real rate, the SRAM clocks stop with the correlator,
and the filter's delay line is a ring of slots written once a sample.
`doc/integration.rst` gives the chip team the power by mode and the new clock
gates.

## Building and testing

You need the tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD for the extraction that matches
sign-off's, and the sign-off command `signoff`, with the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3
with NumPy runs the reference model.

The test command, which CI runs on every landing, is:

    make ci

It runs the model's self-checks, the test of the patch reversal
(`tests/reverse_patches_test.sh`), the test of the cone script's added
registers (`tests/eco_cone_test.sh`), the sign-off function checks on `rtl/`
(`signoff run signoff/pcec_link.toml --only
lock,design,bench,coverage,mutants`), the flow
through global placement with its checks (`make ci-flow`: synthesis, floorplan,
placement, the placed-design checks in both modes, the equivalence proof of the
placed netlist against its RTL, the floorplan check and the picture), the own
checks against broken inputs (`make test-checks`), and the sign-off early
checks on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make check-floorplan`, `make picture`, `make die-size`, `make early`.

The base flow builds the layout of release 1.2 from `rtl/` with the patches
of `eco/` reversed (`make base-rtl`, `eco/README.rst`), and it goes on from
the placed database in stages, each of which restarts
from the saved database of the stage before: `make cts` (clock tree and
timing repair), `make grt` (global routing, which stops on overflow),
`make route` (detailed routing and fill), `make final` (final database and GDS
merge) and `make eco` (repair on the routed database, which may change
nothing). `make final` and `make eco` write `build/pcec/final/pcec.def`,
`pcec.gds` and `pcec.v`, the layout of release 1.2, and the later of the
two wins. `make eco-function` then applies the functional ECO of release
1.2.1: it synthesizes the RTL of 1.2.1 (`make eco-rtl`, `make eco-synth`)
and copies the changed logic into the routed database, writing
`build/eco/final`. `make layout-check` compares the DEFs of 1.2 and 1.2.1
with their released checksums. `make eco-function-13` applies the functional
ECO of release 1.3 in the same way, from `rtl/` with the patches of 1.4
reversed, writing `build/eco13/final`, and `make keepout` makes the metal
change that opens the monitor's keep-out, writing `build/keepout/final`, the
layout of release 1.3 that `signoff/pcec_metal.toml` judges. `make
layout-check` also holds that DEF to its released checksum. `make
eco-function-14` applies the functional ECO of release 1.4 to it, from
`rtl/` with the patch of 1.5 reversed, writing `build/eco14/final`, and
`make hold` makes the hold ECO on that database, writing `build/hold/final`,
the layout of release 1.4 that `signoff/pcec_hold.toml` judges (`make
frozen-table` writes the cells that differ from the 1.3 DEF into its
`[frozen]` table, and `make layout-check` holds its DEF too). `make
eco-function-15` applies the functional ECO of release 1.5 to it, from
`rtl/` with the patch of 1.6 reversed, adding three registers, and `make
hold-15` makes a hold ECO on that, writing `build/hold15/final`, the layout
of release 1.5 that `signoff/pcec_echo.toml` judges (`make layout-check`
holds its DEF too). `make eco-function-16` applies the functional ECO of
release 1.6 to it, from `rtl/`, adding one register, and `make hold-16`
buffers the data nets near the transition limit, writing
`build/hold16/final`, the released layout that `signoff/pcec_link.toml`
judges and the targets below read. `make frozen-table-15` and `make
frozen-table-16` write the cells that differ from the DEF of the release
before into the `[frozen]` table of each configuration. `make
check-keepout` holds it to the keep-out on every layer, and `make
test-keepout-checks` shows that check failing on planted shapes. On the final layout, `make trunk-report` writes the clock trunk
report (`build/pcec/reports/clock_trunks.rpt`), `make clock-report` checks skew
and insertion delay, `make test-clock-checks` runs both checks on broken
copies, `make test-route-checks` does the same for the routed stage checks,
and `make final-picture` draws the layout. The clock tree, routing
and ECO are described in `doc/floorplan.rst`.
`make scan-sim` shifts a pattern through every scan chain of the final
netlist, `make reset-sim` runs the four-state reset simulation, and
`make test-sim-checks` shows both failing on broken inputs. `make
scan-description` writes the scan description for the chip's test team,
`make check-scan` checks the scan rules, `make scan-capture` simulates 64
capture cycles of the final netlist, and `make test-scan-checks` shows them
failing on planted defects. `make capture-timing` times scan shift and
capture at three corners with 0.3 ns of `clk`-to-`pclk` pin skew applied at
each pin in turn, and `make test-capture-timing` shows it failing on the 1.3
layout, which tolerates less, and on broken constraints. `make correlation`
compares the flow's parasitics with sign-off's net by net, `make
test-correlation` shows that comparison failing on broken files, and `make
transitions` lists the data nets above the flow's slew margin on sign-off's
parasitics. `make power-sources`
writes the IR-drop feed points (`signoff/pcec_power.toml`) from the final DEF.
`make views` writes the hand-off views of the final layout into
`build/pcec/views/`: the LEF abstract, Liberty timing views of the
functional, scan shift and scan capture modes at the slow, typical and fast
corners,
stand-alone constraints for each mode and corner, SPEF of each corner, the
scan description, netlist, GDS and the clock trunk report, and checks the
views against flat timing. `make update-views` also copies the abstract and
the Liberty views to `views/`, where they are committed, and
sign-off checks that the committed copies equal the ones just built.
`doc/integration.rst` is the guide for the engineer who places the block.
`make cell-classes` and `make path-lists` account for the cells that the
layout adds and list the worst setup and hold paths.

`make power-windows` runs sign-off's power check on the final layout in the
three windows of the workload (`signoff/pcec_window.toml` with the window
files in `signoff/windows/`, the tracking window with its goal), and
`make power-report` writes `build/power/report.rst`, the power by window,
unit, class and clock gate. `tests/power_report_test.sh` runs the report on
broken inputs.

`make fir-proof` proves the filter of release 1.2 equal to that of release
1.1 at its ports (`tests/README.rst`, about 5 minutes).

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO,
the five functional ECOs, the keep-out change and the three hold ECOs, checks
that the layouts of 1.2 to 1.5 rebuild as released and that the frozen
tables of 1.3 to 1.5 still hold, runs these scripts, writes the
views, runs the whole sign-off (`SIGNOFF_OPTIONS=--record` writes a new
configuration's row into `runs/signoff.csv`), times capture and compares the
parasitics on its output, and then runs the three power windows and their
report (67 minutes to the end of sign-off with 8 threads in run
`signoff-13`, 29 of them in DRC). A failed sign-off stops it before the
capture timing. It is not part of CI.

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`.

`build/` holds every output. Point it at a cache folder if you want results to
survive a fresh checkout.

## Documents

- `doc/plan.rst`: the specification, with clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, resets and error cases.
- `doc/floorplan.rst`: the floorplan, derived from the first synthesis, and the clock tree, routing and ECO.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/integration.rst`: how to place the block: pins, supply, clocks, resets, scan, views.
- `doc/release.rst`: what releases 1.0 to 1.6 hold and what stays open.
- `eco/README.rst`: the functional ECOs and which RTL each step reads.
- `model/README.rst`: the reference model and its studies.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.

## RTL freeze

The RTL was frozen at commit `7ddda9d` (`doc/plan.rst`, *RTL freeze*). The
outline that 52% gives from its netlist is 2,081.76 x 1,598.94 um (1.302:1),
3.329 mm2, and the specification holds it as a goal. Later RTL changes name
their reason in their commit: the tap walk (design review S1), the frequency
and complex gain seed (F6, S5), the differential mean (F2) and the fixes of
the closure review (C1 to C5, `doc/design_review.rst`). They fill the same
outline to 59% placed. Release 1.2 changed the RTL for power only, each
change naming the line of `runs/power-01.rst` that called for it, and left
the behaviour at the ports as it was on the locked bench. Releases 1.2.1,
1.3 and 1.4 change the function only through the functional ECOs of `eco/`,
whose patches `rtl/` now holds.

## Open items

- Four mutants of the draw survive, the most that the bar allows
  (`tb/README.rst`, *Mutants that no run can catch*): 0 and 5, which no
  input reaches; 10, which since the `apb_up` handshake of 1.5 shows only
  when `rst_n` and `presetn` pulse without spanning an edge of their own
  clock while `pclk` runs several edges per `clk` period, outside every mode
  of the block (`tests/formal/mutant10/run.sh` finds it with free clocks and
  resets, and stays undecided under the modes' rules); and 23, which with
  the scan chaining of 1.3 changes no decision (reasoned from the RTL, not
  proved).
- The bench's twelve runs took 44 s of CPU in `signoff-14`, over the 40 s
  that the sign-off command asks for, on a machine whose speed varies by up
  to 40%.
- The bench leaves out what `tb/README.rst` lists under *Not checked*.
- The first status round after `presetn` now starts at `pclk` edge 6
  instead of 3, and the copy lands by edge 12 only with `pclk` at no more
  than half the `clk` rate (design review N8).
- The functional ECO of release 1.4 brought the walk decision's compare
  chain back to the layout's setup margin by the flow's repair, which added
  265 buffers and resized 616 cells around the new cones (`runs/eco-03.rst`).
  Setup slack fell from +0.485 to +0.446 ns.
- A `presetn` asserted about one `pclk` cycle after `STATUS[3]` rises for
  `rst_n` can let a command from before `rst_n` be taken, when the `clk`
  side's two synchronizers take the cleared flags a cycle apart (design
  review N7, present in 1.4 too, seen only in a simulation with a delay per
  synchronizer bit). One more register would hold the link down for a cycle;
  release 1.5 mends the test mode defect alone.
- The equivalence check compares the final netlist with the netlist of
  release 1.4 with the new cones and registers of 1.5 in it; the rtl check compares with
  `rtl/` and proves 5,456 of 6,392 registers' next states, the rest resting
  on 64 random runs.
- The timing views leave out the paths between `clk` and `pclk`, so a chip
  timing run with them does not check the test clock skew, which is stated
  at every corner instead (`doc/integration.rst`, *Resets and modes*).
- The filter proof (`make fir-proof`, `runs/equivalence-02.rst`) assumes
  `scan_en` 0, strobes low in reset, samples at least 8 cycles apart and a
  walk move only with its walk point, and it takes about 5 minutes, so CI
  does not run it.
- Power comes from activity without cell delays, so glitch power is left
  out, and from sign-off's SRAM model, which multiplies the probabilities of
  an SRAM's pins (`runs/power-01.rst`).
- The block has no metal or Activ fill, so the kit's density rules, which
  the sign-off configuration leaves out, fail on it alone (65 markers in
  1.2.1 and 1.3, `runs/keepout-01.rst`; not run on 1.4 or 1.5). The chip's fill
  must cover them.
- ATPG, the pattern set and fault coverage stay with the chip's test team;
  the chains and one capture cycle of 64 random patterns are simulated.
