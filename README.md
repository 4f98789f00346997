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

The picture shows the routed layout of run `signoff-05` (layout commit
`e2f7f11`, figures at commit `9f5e4d1`, `runs/README.rst`), which release 1.1
keeps unchanged: the eight SRAMs in four rows around the process monitor's
keep-out, the lanes in the channels between them, the canceller and the seed
unit in the eastern third, and the pins spread along their edges.

**Status: release 1.1, signed off.** The whole sign-off run `signoff-07`, `make signoff`
from a clean clone of commit `6bd33eb`, ended in SIGNOFF PASS with 31 checks
passed, DRC, LVS and the planted faults among them, an empty pending list,
and the own scripts passing (scan shift, four-state reset, clock and trunk
reports, floorplan check), and the release run `release-02` on the same
build passed the release bars. Release 1.1 is the layout of
release 1.0 with a stronger bench: the walk's `SHORT` flag, its upper range
limit, walk steps next to underflows, START and ABORT in `DECIDE` and an
UPDATE of `L` during `FINE` are now specified and tested, and every new check
passed on the 1.0 RTL, so no functional ECO was needed. Still open are the
bench's run time (43.1 s for the twelve runs against the 40 s they should
keep to), five cases the bench does not run, such as an underflow in the
first handover, and the items of release 1.0 below (*Open items*).
`doc/release.rst` describes both releases.

## Targets and results

Figures are sign-off's own, from the whole run `signoff-07` of a clean
checkout of commit `6bd33eb`, unless the row names another run. The layout
is that of release 1.0, and `signoff-05` gave the same layout figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | setup slack +0.451 ns (func, slow) | `signoff-07` |
| APB clock | 20 ns | met in the same run (worst of all clocks +0.451 ns) | `signoff-07` |
| scan shift | 40 ns | setup slack +18.31 ns | `signoff-07` |
| hold (slow and fast) | 0.05 ns uncertainty | +0.050 ns worst (fast corner, both modes) | `signoff-07` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | electrical and clocks checks pass; 77 ps at clock pins (typical) | `signoff-07` |
| skew, insertion delay | 0.6 ns, 2.7 ns | sign-off 0.204 ns and 1.75 ns; with the SRAM clock pins `clk` 0.538 ns and 1.95 ns, `pclk` 0.123 ns and 1.86 ns (`make clock-report`, slow corner) | `signoff-07`, `route-03` |
| clock trunks | Metal4 and Metal5, double width and spacing | 431 trunk nets, none off the rule (`make trunk-report`) | `route-03` |
| routing | no overflow, no DRC or antenna violation | overflow 0; routing and antenna checks pass | `signoff-07` |
| static IR drop | 3% per rail | 0.030% (0.36 mV), fed at 200 um crossings; power 21.7 mW on the workload | `signoff-07` |
| DRC, LVS | clean | DRC 0 violations (kit deck with extra rules); LVS passes | `signoff-07` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles, also on both netlists | `signoff-07` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `signoff-07` |
| handover | 64 cycles | 51 worst | `signoff-07` |
| LMS update | error of `n` updates the taps of `n + 2` | every cancelled sample bit-exact against the bench's model, through frequency tracking, tap-walk steps, short and refused steps, and repeated handovers after underflows | `signoff-07` |
| cancellation | 25 dB within 1,500 samples, over an offset of +/-72.5 kHz (`doc/plan.rst`, *Performance*) | worst of 72 model acquisitions 27.7 dB, 1,088 samples, frequency seed within 2.36 kHz | `model/study_seed.py` |
| cells | about 57,000 planned at 12 taps (`doc/plan.rst`, *Budgets*; first estimate 32,000, ceiling 64,000) | 56,910 synthesized (12 taps), 54,893 logic cells, 67,293 placed without fill | `signoff-07` |
| utilization | 52% at the floorplan, outline frozen | 52.07% for the frozen RTL; 56.1% for the closure RTL in the same outline, 59.0% placed | `route-03` |
| keep-out, pin sides and pitch, macro orientation, chains | as planned | all pass (`make check-floorplan`); chains of 1,588, 1,588, 1,588 and 1,586 flops shift bit for bit (`make scan-sim`) | `route-03` |
| no unknown output after reset | four-state | none on the final netlist and the RTL (`make reset-sim`) | `route-03` |
| equivalence | equal | placed netlist proved equal to the RTL; final netlist passes sign-off's equiv and rtl checks | `signoff-07` |
| coverage, mutants, faults | 90% lines and branches; 85% and 70% of mutants; every planted fault caught | 98.5% and 98.4%; 26 of 30 and 20 of 20 caught; 4 of 4 planted faults caught | `signoff-07` |

## Building and testing

You need the tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the sign-off command `signoff`, with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3
with NumPy runs the reference model.

The test command, which CI runs on every landing, is:

    make ci

It runs the model's self-checks, the sign-off function checks on the RTL
(`signoff run signoff/pcec.toml --only lock,design,bench,coverage,mutants`), the flow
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
`pcec.gds` and `pcec.v`, the files that sign-off reads, and the later of the
two wins. On the final layout, `make trunk-report` writes the clock trunk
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

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO,
runs these scripts, writes the views and then runs the whole sign-off (about
80 minutes with 8 threads, most of it DRC). It is not part of CI.

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`.

`build/` holds every output. Point it at a cache folder if you want results to
survive a fresh checkout.

## Documents

- `doc/plan.rst`: the specification, with clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, resets and error cases.
- `doc/floorplan.rst`: the floorplan, derived from the first synthesis, and the clock tree, routing and ECO.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/integration.rst`: how to place the block: pins, supply, clocks, resets, scan, views.
- `doc/release.rst`: what releases 1.1 and 1.0 hold and what stays open.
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
outline to 59% placed.

## Open items

- Capture-mode scan patterns and ATPG are not written. Scan is checked by
  shifting every chain (`make scan-sim`).
- The Liberty views cover the functional mode only, and the scan shift mode
  is timed by sign-off but not simulated with delays.
- The keep-out is free of cells and of Metal1 to Metal3, but the block's
  Metal4, Metal5 and TopMetal1 cover it, so a connection to the monitor from
  above needs an opening agreed with the chip (`doc/integration.rst`,
  *Keep-out*).
- Four mutants survive in `signoff-07`, as in `signoff-05`. `tb/README.rst` gives the reasoning for each survivor as
  equivalent at the ports.
- The bench does not run an underflow in the first handover of an
  acquisition, a buffer that stays starved over several handovers, an UPDATE
  of `K` during an acquisition, `FINAL_DELAY` after error 2, or a START or
  ABORT in the decision cycle itself (`tb/README.rst`, *Not checked*).
- The twelve bench runs take 43.1 s (`signoff-07`) of CPU time together, over the 40 s
  that they should keep to. The ten runs of release 1.0 took 39.7 s on the
  same machine the same morning, and 40% of the time goes to the simulation
  model of the RTL's clock gates (`runs/function-04.rst`).
