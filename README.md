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

The picture shows the routed layout of release 1.2.1 (`make final-picture`
at commit `bf8b084`): the layout of release 1.2 (layout commit `04b3016`)
with the functional ECO of 1.2.1, the eight SRAMs in four rows around the
process monitor's keep-out, the lanes in the channels between them, the
canceller and the seed unit in the eastern third, and the pins spread along
their edges.

**Status: release 1.2.1, signed off (SIGNOFF PASS).** The whole sign-off
run `signoff-09`, `make signoff` from a clean clone of commit `bf8b084`,
passed 32 checks with an empty pending list, DRC, LVS, the frozen layout and
the four planted faults among them, and the three power windows' goals.
The release run on the same build, `release-04`, passes at the release
bars, and CI passed. Release 1.2.1 keeps the layout
of release 1.2, completes its bench and mends the one defect that a new case
found, through a functional ECO on the routed database (`eco/README.rst`,
`runs/eco-01.rst`): `WALK` counted a walk step that a START or ABORT had
dropped. The RTL in `rtl/` stays that of 1.2, so the flow rebuilds the 1.2
database, and `signoff/pcec_eco.toml` judges the ECO layout against it with
its `[frozen]` table. The mutant check catches 26 of 30
(`runs/function-05.rst`), and `signoff/pending` is empty. Power is that of
1.2: tracking 14.65 mW, the whole workload 16.08 mW and acquisition
21.46 mW. `doc/release.rst` describes the four releases.

## Targets and results

Figures are sign-off's own, from the whole run `signoff-09`, `make signoff`
from a clean clone of commit `bf8b084` (the layout of `04b3016` with the
functional ECO of `acab425`), unless the row names another run. Release
1.2's figures (`signoff-08`) are given in parentheses where they changed.

| target | limit | measured (1.2 in parentheses) | run |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | setup slack +0.485 ns | `signoff-09` |
| APB clock | 20 ns | met in the same run | `signoff-09` |
| scan shift | 40 ns | setup slack +18.43 ns | `signoff-09` |
| hold (slow and fast) | 0.05 ns uncertainty | +0.071 ns worst | `signoff-09` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | electrical and clocks checks pass | `signoff-09` |
| skew, insertion delay | 0.6 ns, 2.7 ns | with the SRAM clock pins `clk` 0.404 ns and 2.198 ns, `pclk` 0.130 ns and 2.103 ns (`make clock-report`, slow corner); sign-off 0.227 ns and 1.97 ns (0.228, 1.97) | `signoff-09` |
| input setup, slow view | as small as in 1.1 | received samples -0.134 ns, replica 0.595 ns (`make views`); `dly_valid` 22 ps later at the largest load | `views-04` |
| clock trunks | Metal4 and Metal5, double width and spacing | 502 trunk nets, none off the rule (`make trunk-report`) | `signoff-09` |
| routing | no overflow, no DRC or antenna violation | overflow 0; routing and antenna checks pass | `signoff-09` |
| static IR drop | 3% per rail | 0.030% (0.361 mV), fed at 200 um crossings; power 16.08 mW on the workload | `signoff-09` |
| DRC, LVS | clean | DRC 0 violations (kit deck with extra rules); LVS passes | `signoff-09` |
| power, tracking | at most 75% of 20.20 mW (15.15 mW), typical corner | 14.65 mW, goal of `signoff/windows/tracking.toml` passes | `signoff-09` |
| power, whole workload and acquisition | at most 21.7 mW and 28.05 mW | 16.08 mW (16.07) and 21.46 mW (21.45) | `signoff-09` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles, also on both netlists | `signoff-09` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `signoff-09` |
| handover | 64 cycles | 51 worst; 49 after four starved handovers | `signoff-09` |
| LMS update | error of `n` updates the taps of `n + 2` | every cancelled sample bit-exact against the bench's model | `signoff-09` |
| cancellation | 25 dB within 1,500 samples, over an offset of +/-72.5 kHz (`doc/plan.rst`, *Performance*) | worst of 72 model acquisitions 27.7 dB, 1,088 samples, frequency seed within 2.36 kHz | `model/study_seed.py` |
| cells | about 57,000 planned at 12 taps (`doc/plan.rst`, *Budgets*; ceiling 64,000) | 58,595 synthesized from the ECO's RTL (58,718); the ECO added 94 cells and removed 69 | `signoff-09` |
| utilization | 52% at the floorplan, outline frozen | 59.7% placed | `signoff-09` |
| frozen layout | the ECO keeps the 1.2 layout | ports, pins, pin order, outline, clock tree and placement unchanged but for the 69 cells listed | `signoff-09` |
| keep-out, pin sides and pitch, macro orientation, chains | as planned | all pass (`make check-floorplan`); four chains of 1,597 flops shift bit for bit (`make scan-sim`) | `signoff-09` |
| no unknown output after reset | four-state | none on the final netlist and the RTL (`make reset-sim`) | `signoff-09` |
| equivalence | equal | placed netlist proved equal to the RTL; final netlist passes sign-off's equiv and rtl checks; filter proved equal to that of 1.1 (`make fir-proof`) | `signoff-09`, `equivalence-02` |
| coverage, mutants, faults | 90% lines and branches; 26 of 30 and 14 of 20 mutants; every planted fault caught | 98.5% and 98.4%; 26 of 30 (25) and 20 of 20 caught; 4 of 4 planted faults caught | `signoff-09` |
| bench time | 40 s for the twelve runs | 33.1 s (34.3) | `signoff-09` |

## Power

Power is sign-off's power check on the bench's `workload` run at the typical
corner, in three windows of that run: the whole run, the acquisition (3,493
to 306,075 ns) and tracking (306,144 to 581,769 ns, 4,000 samples).
`make power-windows` runs the three checks and `make power-report` writes
the report by unit, class and clock gate (`flow/power_report.py`). Figures
are in mW, release 1.1 (`power-01`) to release 1.2 (`signoff-08`). The
functional ECO of release 1.2.1 moves no total by more than 0.01 mW
(`signoff-09`: 16.077, 21.455 and 14.650 mW).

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
simulation and equivalence) and the sign-off command `signoff`, with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3
with NumPy runs the reference model.

The test command, which CI runs on every landing, is:

    make ci

It runs the model's self-checks, the sign-off function checks on the
released RTL, the copy that `make eco-rtl` patches (`signoff run
signoff/pcec_eco.toml --only lock,design,bench,coverage,mutants`), the flow
through global placement with its checks (`make ci-flow`: synthesis, floorplan,
placement, the placed-design checks in both modes, the equivalence proof of the
placed netlist against the RTL, the floorplan check and the picture), the own
checks against broken inputs (`make test-checks`), and the sign-off early
checks on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make check-floorplan`, `make picture`, `make die-size`, `make early`.

The layout goes on from the placed database in stages, each of which restarts
from the saved database of the stage before: `make cts` (clock tree and
timing repair), `make grt` (global routing, which stops on overflow),
`make route` (detailed routing and fill), `make final` (final database and GDS
merge) and `make eco` (repair on the routed database, which may change
nothing). `make final` and `make eco` write `build/pcec/final/pcec.def`,
`pcec.gds` and `pcec.v`, the layout of release 1.2, and the later of the
two wins. `make eco-function` then applies the functional ECO of release
1.2.1 (`eco/README.rst`): it patches a copy of the RTL into `build/eco/rtl`
(`make eco-rtl`), synthesizes it (`make eco-synth`) and copies the changed
logic into the routed database, writing `build/eco/final`, the released
layout that `signoff/pcec_eco.toml` judges and the targets below read. On the final layout, `make trunk-report` writes the clock trunk
report (`build/pcec/reports/clock_trunks.rpt`), `make clock-report` checks skew
and insertion delay, `make test-clock-checks` runs both checks on broken
copies, `make test-route-checks` does the same for the routed stage checks,
and `make final-picture` draws the layout. The clock tree, routing
and ECO are described in `doc/floorplan.rst`.
`make scan-sim` shifts a pattern through every scan chain of the final
netlist, `make reset-sim` runs the four-state reset simulation, and
`make test-sim-checks` shows both failing on broken inputs. `make power-sources`
writes the IR-drop feed points (`signoff/pcec_power.toml`) from the final DEF.
`make views` writes the hand-off views of the final layout into
`build/pcec/views/`: the LEF abstract, Liberty timing views at the slow,
typical and fast corners, stand-alone constraints for each mode and corner,
SPEF, netlist, GDS and the clock trunk report. `make update-views` also copies
the abstract and the Liberty views to `views/`, where they are committed, and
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

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO
and the functional ECO, runs these scripts, writes the views, runs the
whole sign-off and then the three power windows and their report (38
minutes with 8 threads in run `signoff-09`, most of it DRC). It is not part
of CI.

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`.

`build/` holds every output. Point it at a cache folder if you want results to
survive a fresh checkout.

## Documents

- `doc/plan.rst`: the specification, with clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, resets and error cases.
- `doc/floorplan.rst`: the floorplan, derived from the first synthesis, and the clock tree, routing and ECO.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/integration.rst`: how to place the block: pins, supply, clocks, resets, scan, views.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 hold and what stays open.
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
the behaviour at the ports as it was on the locked bench.

## Open items

- Four mutants of the draw survive (`tb/README.rst`, *Mutants that no run
  can catch*): two change no port for any input, and two differ only with
  `test_mode` 1, which is not a functional mode. Sign-off's proofs leave
  them undecided, and its patience does not lengthen the proofs (1, 2, 10
  and 50 tried, `runs/function-05.rst`), so the check passes at 26 of 30,
  on its bar.
- The bench leaves out what `tb/README.rst` lists under *Not checked*. Two
  of those cases touch the specification: an UPDATE of `K` between START and
  the acquisition request, which the APB cannot aim at, and a walk scan that
  `WALK_ENABLE` cuts while the echo moves, whose decision the specification
  does not define.
- The twelve bench runs took 28.9 s of CPU in `function-05`, on a lightly
  loaded machine, against 34.3 s in `signoff-08`. About 4.7 s of them goes to
  the form of the clock gate model that sign-off writes from the Liberty,
  against a plain latch of the same function.
- The filter proof (`make fir-proof`, `runs/equivalence-02.rst`) assumes
  `scan_en` 0, strobes low in reset, samples at least 8 cycles apart and a
  walk move only with its walk point, and it takes about 5 minutes, so CI
  does not run it. The rtl check still rests 937 of its 21,235 compare
  points on random cycles, 336 of them the ring slots.
- The replica input needs 0.595 ns of setup in the slow view (0.434 ns in
  1.1), and the delay request's clock to output is 0.38 ns inside its 3.9 ns
  budget (3.522 ns in the slow view at the smallest load). The insertion delay of `clk` is 2.20 ns (1.95 ns in 1.1), and the
  chip's tree must follow it (`doc/integration.rst`).
- Power comes from activity without cell delays, so glitch power is left
  out, and from sign-off's SRAM model, which multiplies the probabilities of
  an SRAM's pins (`runs/power-01.rst`).
- Capture-mode scan patterns and ATPG are not written. Scan is checked by
  shifting every chain (`make scan-sim`).
- The Liberty views cover the functional mode only, and the scan shift mode
  is timed by sign-off but not simulated with delays.
- The keep-out is free of cells and of Metal1 to Metal3, but the block's
  Metal4, Metal5 and TopMetal1 cover it, so a connection to the monitor from
  above needs an opening agreed with the chip (`doc/integration.rst`,
  *Keep-out*).
