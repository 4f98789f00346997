# pcec: paired-carrier echo canceller

`pcec` removes a satellite modem's own transmission from its received stream.
Both ends of the link share one carrier, and the satellite returns the
modem's signal with a long delay and a carrier frequency offset. The block
finds the delay with a coarse cyclostationary correlation over 2,048 bins
(four correlator lanes on eight SRAMs) and a fine differential correlation
around the coarse peak, then cancels the echo with a 12-tap complex LMS filter
fed by an NCO-rotated replica. It is one flat level on IHP SG13G2 at 116 MHz
(`clk`) with an APB register file at 50 MHz (`pclk`).

![Routed layout](doc/pcec_routed.png)

The picture shows the routed layout of run `route-02` (commit `0db0dad`,
`runs/README.rst`): the eight SRAMs in four rows around the process monitor's
keep-out, the lanes in the channels between them, and the canceller in the
eastern third.

**Status: not signed off.** The last whole sign-off run, `signoff-03`,
passed all 29 checks that apply, DRC and LVS included, and failed only the
record check, because `runs/signoff.csv` lacked four figures of the
constraint checks. Those have since been recorded, and no whole run has been
made after that. The design review findings S1, S5 and F6 are functional gaps
that stay open (see *Open items*).

## Targets and results

Figures of the routed layout are sign-off's own, from run `signoff-02`
(layout of commit `0db0dad`) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | setup slack +0.327 ns (func, slow) | `signoff-02` |
| APB clock | 20 ns | met in the same run (worst of all clocks +0.327 ns) | `signoff-02` |
| scan shift | 40 ns | setup slack +18.45 ns | `signoff-02` |
| hold (slow and fast) | 0.05 ns uncertainty | +0.079 ns worst (fast corner, both modes) | `signoff-02` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | electrical and clocks checks pass; 65 ps at clock pins (typical) | `signoff-02` |
| skew, insertion delay | 0.6 ns, 2.7 ns | `clk` 0.275 ns and 2.14 ns, `pclk` 0.191 ns and 2.03 ns (`make clock-report`, slow corner) | `route-02` |
| clock trunks | Metal4 and Metal5, double width and spacing | 371 trunk nets, none off the rule (`make trunk-report`) | `route-02` |
| routing | no overflow, no DRC or antenna violation | overflow 0; routing and antenna checks pass | `signoff-02` |
| static IR drop | 3% per rail | 0.045% (0.54 mV), fed at 200 um crossings; power 20.1 mW on the workload | `signoff-02` |
| DRC, LVS | clean | DRC 0 violations (kit deck with extra rules); LVS passes | `signoff-02` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles, also on both netlists | `signoff-02` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `signoff-02` |
| handover | 64 cycles | 53 worst | `signoff-02` |
| LMS update | error of `n` updates the taps of `n + 2` | every checked sample bit-exact against the bench's model, spacings 8 to 13 | `signoff-02` |
| cells | about 32,000 (the specification's limit: 64,000 planned) | 47,956 synthesized (12 taps), 57,248 routed without fill | `route-02` |
| utilization | 52% at the floorplan | 52.07% at the floorplan, 55% routed | `route-02` |
| keep-out, pin sides, macro orientation, chains | as planned | all pass (`make check-floorplan`); chains of 1,361, 1,361, 1,361 and 1,359 flops shift bit for bit (`make scan-sim`) | `route-02` |
| no unknown output after reset | four-state | none on the final netlist and the RTL (`make reset-sim`) | `route-02` |
| equivalence | equal | placed netlist proved equal to the RTL; final netlist passes sign-off's equiv and rtl checks | `route-02`, `signoff-02` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.3% and 96.0%; 26 of 30 and 17 of 20 caught | `signoff-02` |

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
`make views` writes the hand-off views of the final layout (LEF abstract,
Liberty timing views at the slow, typical and fast corners, SPEF, netlist,
GDS and constraints) into `build/pcec/views/`, as `doc/integration.rst`
describes.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO,
runs these scripts and then the whole sign-off run (about 30 minutes). It is
not part of CI.

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`.

`build/` holds every output. Point it at a cache folder if you want results to
survive a fresh checkout.

## Documents

- `doc/plan.rst`: the specification, with clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, resets and error cases.
- `doc/floorplan.rst`: the floorplan, derived from the first synthesis, and the clock tree, routing and ECO.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `model/README.rst`: the reference model and its studies.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.

## RTL freeze

The RTL is frozen at commit `7ddda9d` (`doc/plan.rst`, *RTL freeze*). The
outline that 52% gives from its netlist is 2,081.76 x 1,598.94 um (1.302:1),
3.329 mm2. A later RTL change names its reason (a report, a review finding or
a failing test) in its commit.

## Open items

- Design review findings S1 (no delay tracking in tracking), S5 (complex-gain
  seed at the handover) and F6 (frequency seed biased by echo taps near the
  main tap) are open, and stand in `signoff/pending`. Each needs an RTL change
  under the freeze rule.
- The cell count is 47,956 at 12 taps, above the 32,000 that the requirements
  expect. 12 taps is the smallest allowed size, and the taps set only a small
  part of the area (46,747 cells at 16 taps), because the canceller's
  multipliers stay the same (`runs/place-03.rst`).
- The next whole run (`make signoff`) should end in SIGNOFF PASS at the
  specification's limits; it has not been run since the record was completed
  (`runs/signoff-03.rst`).
