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

The picture shows the routed layout of run `route-01` (`runs/README.rst`):
the eight SRAMs in four rows around the process monitor's keep-out, the lanes
in the channels between them, and the canceller in the eastern third.

**Status: not signed off.** The design is routed to GDS, and sign-off's
placement, routing, antenna, slack, electrical and clock checks pass on it.
The whole sign-off run, with DRC, LVS and IR drop, is the next work (see
*Open items*).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | routed, setup slack +0.444 ns (sign-off) | `route-01` |
| APB clock | 20 ns | routed, met (worst slack of all clocks +0.444 ns) | `route-01` |
| scan shift | 40 ns | routed, setup slack +18.45 ns | `route-01` |
| hold (slow and fast) | 0.05 ns | routed, +0.060 ns worst (fast corner, both modes) | `route-01` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | routed, 0.582 ns worst data (slow); 79 ps at clock pins (typical) | `route-01` |
| skew, insertion delay | 0.6 ns, 2.7 ns | `clk` 0.196 ns and 2.05 ns, `pclk` 0.161 ns and 2.10 ns (`make clock-report`, slow corner) | `route-01` |
| clock trunks | Metal4 and Metal5, double width and spacing | 361 trunk nets, none off the rule (`make trunk-report`) | `route-01` |
| routing | no overflow, no DRC or antenna violation | 0, 0 and 0 (sign-off routing and antenna checks) | `route-01` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles | bench, CI run of `7ddda9d` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `function-03`, `99b08ea` |
| handover | 64 cycles | 53 worst | bench, CI run of `7ddda9d` |
| LMS update | error of `n` updates the taps of `n + 2` | every checked sample bit-exact against the bench's model, spacings 8 to 13 | bench, CI run of `7ddda9d` |
| cells | about 32,000 (the specification's limit: 64,000 planned) | 47,964 (synthesis, 12 taps), 57,012 routed without fill | `place-05`, `7ddda9d`; `route-01` |
| utilization | 52% at the floorplan | 53% placed (outline from the 12-tap synthesis before S4), 55.5% routed | `place-05`, `7ddda9d`; `route-01` |
| static IR drop | 3% per rail | not run by sign-off; the flow's estimate with its default feeds is 3.4% (VDD) and 4.4% (VSS) | `route-01` |
| keep-out, pin sides, macro orientation, chains | as planned | all pass (`make check-floorplan`) | `place-05`, `7ddda9d` |
| equivalence, placed netlist against RTL | equal | equal | `place-05`, `7ddda9d` |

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

## Open items

- Sign-off's DRC, LVS, IR drop, power, grid, macros and the netlist checks
  have not run on the routed layout yet. `signoff/pending` lists them.
- Design review cases S1 (no delay tracking in tracking) and S5
  (complex-gain seed) are not built.
- The cell count is 47,964 at 12 taps, above the 32,000 that the requirements
  expect. 12 taps is the smallest allowed size, and the taps set only a small
  part of the area (46,747 cells at 16 taps), because the canceller's
  multipliers stay the same (`runs/place-03.rst`).
- Coverage is not yet in CI. Mutants are: 26 of 30 caught over all modules and
  17 of 20 in control logic (`runs/README.rst`).
