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

The picture shows the routed layout of release 1.3 (`make final-picture`
at commit `2ab1625`, layout commit `32b46e6`): the layout of release 1.2 with
the functional ECOs of 1.2.1 and 1.3 and the metal change that clears the
process monitor's keep-out of every layer (the empty square left of centre),
the eight SRAMs in four rows around it, the lanes in the channels between
them, the canceller and the seed unit in the eastern third, and the pins
spread along their edges.

**Status: release 1.3, signed off (SIGNOFF PASS).** The whole sign-off run
`signoff-11`, `make signoff` from a clean clone of commit `2ab1625`, passed
32 checks with an empty pending list, DRC, LVS, the frozen layout and the
four planted faults among them, and the three power windows' goals. The
release run on the same build, `release-05`, passes at the release bars,
and CI passed. Release 1.3 makes the process and aging monitor reachable
from above: a metal change clears its keep-out of every layer of the block
and cuts the four TopMetal1 straps over it into eight supply pins
(`runs/keepout-01.rst`). A second functional ECO mends three defects that
new bench cases found, in the reads after `presetn`, a transfer begun in
reset and a walk scan cut by `WALK_ENABLE` (`runs/eco-02.rst`). `rtl/` is
now the RTL of the released netlist, and the layout of release 1.2 that the
ECOs start from is built from it with the patches of `eco/` reversed, byte
for byte as released (`eco/README.rst`). The views add the scan shift mode,
parasitics of each corner, a check against flat timing, and a scan
description with the test-mode clock skew that capture tolerates
(`doc/integration.rst`). `doc/release.rst` describes the five releases.

## Targets and results

Figures are sign-off's own, from the whole run `signoff-11`, `make signoff`
from a clean clone of commit `2ab1625` (layout commit `32b46e6`), unless the
row names another run. Release 1.2.1's figures (`signoff-09`) are given in
parentheses where they changed.

| target | limit | measured (1.2.1 in parentheses) | run |
|---|---|---|---|
| core clock | 8.62 ns, slow corner, derates 1.12/1.05, 0.26 ns uncertainty | setup slack +0.485 ns | `signoff-11` |
| APB clock | 20 ns | met in the same run | `signoff-11` |
| scan shift | 40 ns | setup slack +18.46 ns (+18.43) | `signoff-11` |
| hold (slow and fast) | 0.05 ns uncertainty | +0.056 ns worst, scan shift at the fast corner (+0.071) | `signoff-11` |
| max transition | 0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical) | 0.592 ns worst (0.587); electrical and clocks checks pass | `signoff-11` |
| skew, insertion delay | 0.6 ns, 2.7 ns | `clk` 0.404 ns and 2.217 ns (2.198), `pclk` 0.129 ns and 2.104 ns (`make clock-report`, slow corner); sign-off 0.225 ns and 2.01 ns | `signoff-11` |
| keep-out | free of cells and of every layer of the block | DEF, GDS and abstract clear (`make check-keepout`, `make views`); 202 nets routed round it, 14 buffers; straps cut into 8 supply pins | `signoff-11`, `keepout-01` |
| test-mode clock skew | stated at each corner | capture tolerates 0.11 ns at the slow corner and 0.05 ns at the fast one between the `clk` and `pclk` pins (`make capture-timing`) | `signoff-11` |
| views against flat timing | at most 2 ps optimistic and 40 ps pessimistic on any arc, differences above 20 ps explained by cause | as written, 24 ports up to 31.6 ps optimistic on hold; padded views within +1.9 and -37.6 ps, `rx_valid` and the slow outputs explained | `views-07` |
| clock trunks | Metal4 and Metal5, double width and spacing | 502 trunk nets, none off the rule (`make trunk-report`) | `signoff-11` |
| routing | no overflow, no DRC or antenna violation | routing and antenna checks pass | `signoff-11` |
| static IR drop | 3% per rail | 0.030% (0.361 mV), every strap piece fed at four 200 um crossings | `signoff-11` |
| DRC, LVS | clean | DRC 0 violations (kit deck with extra rules); LVS passes | `signoff-11` |
| power, tracking | at most 75% of 20.20 mW (15.15 mW), typical corner | 14.662 mW (14.650), goal of `signoff/windows/tracking.toml` passes | `signoff-11` |
| power, whole workload and acquisition | at most 21.7 mW and 28.05 mW | 16.128 mW (16.077) and 21.547 mW (21.455) | `signoff-11` |
| latency, `rx_valid` to `can_valid` | 20 cycles | 9 cycles, also on both netlists | `signoff-11` |
| throughput | 8 cycles per output | 8.00 | bench `workload`, `signoff-11` |
| handover | 64 cycles | 51 worst | `signoff-11` |
| LMS update | error of `n` updates the taps of `n + 2` | every cancelled sample bit-exact against the bench's model | `signoff-11` |
| cancellation | 25 dB within 1,500 samples, over an offset of +/-72.5 kHz (`doc/plan.rst`, *Performance*) | worst of 72 model acquisitions 27.7 dB, 1,088 samples, frequency seed within 2.36 kHz | `model/study_seed.py` |
| cells | about 57,000 planned at 12 taps (`doc/plan.rst`, *Budgets*; ceiling 64,000) | 58,739 synthesized from `rtl/`; the ECO of 1.3 removed 425 cells and added 450, with 28 buffers, and the keep-out change added 14 buffers | `signoff-11`, `eco-02` |
| utilization | 52% at the floorplan, outline frozen | 59.8% placed | `signoff-11` |
| frozen layout | the ECOs and the metal change keep the 1.2 layout | ports, pins, pin order, outline, clock tree and placement unchanged but for the cells listed; the metal change also keeps every cell and fill in place (`base_layers`) | `signoff-11` |
| RTL of record | `rtl/` is the released RTL | the 1.2 and 1.2.1 DEFs rebuild byte for byte from it (`make layout-check`); a patch that no longer reverses stops the build (`tests/reverse_patches_test.sh`) | `signoff-11`, CI |
| keep-out at placement, pin sides and pitch, macro orientation, chains | as planned | all pass (`make check-floorplan`); four chains of 1,597 flops shift bit for bit (`make scan-sim`); scan rules pass (`make check-scan`); 64 capture patterns match (`make scan-capture`) | `signoff-11` |
| no unknown output after reset | four-state | none on the final netlist and on `rtl/` (`make reset-sim`) | `signoff-11` |
| equivalence | equal | placed netlist proved equal to the reversed RTL; final netlist passes sign-off's equiv and rtl checks | `signoff-11` |
| coverage, mutants, faults | 90% lines and branches; 26 of 30 and 14 of 20 mutants; every planted fault caught | 98.5% and 98.4%; 26 of 30 and 20 of 20 caught; 4 of 4 planted faults caught | `signoff-11` |
| bench time | 40 s for the twelve runs | 27.8 s (33.1) | `signoff-11` |

## Power

Power is sign-off's power check on the bench's `workload` run at the typical
corner, in three windows of that run: the whole run, the acquisition (3,493
to 306,075 ns) and tracking (306,144 to 581,769 ns, 4,000 samples).
`make power-windows` runs the three checks and `make power-report` writes
the report by unit, class and clock gate (`flow/power_report.py`). Figures
are in mW, release 1.1 (`power-01`) to release 1.2 (`signoff-08`). The
functional ECO of release 1.2.1 moves no total by more than 0.01 mW
(`signoff-09`: 16.077, 21.455 and 14.650 mW). Release 1.3 gives 16.128,
21.547 and 14.662 mW (`signoff-11`), in the same windows, while its events
come 138 ns later (`runs/signoff-10.rst`).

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

It runs the model's self-checks, the test of the patch reversal
(`tests/reverse_patches_test.sh`), the sign-off function checks on `rtl/`
(`signoff run signoff/pcec_metal.toml --only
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
ECO of release 1.3 in the same way, from `rtl/`, writing `build/eco13/final`,
and `make keepout` makes the metal change that opens the monitor's keep-out,
writing `build/keepout/final`, the released layout that
`signoff/pcec_metal.toml` judges and the targets below read. `make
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
capture with the stated `clk`-to-`pclk` pin skew, and `make
test-capture-timing` shows it failing on a larger one. `make power-sources`
writes the IR-drop feed points (`signoff/pcec_power.toml`) from the final DEF.
`make views` writes the hand-off views of the final layout into
`build/pcec/views/`: the LEF abstract, Liberty timing views of the
functional and scan shift modes at the slow, typical and fast corners,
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
the two functional ECOs and the keep-out change, runs these scripts, writes
the views, runs the whole sign-off, times capture on its parasitics, and
then runs the three power windows and their report (45 minutes with 8
threads in run `signoff-11`, 29 of them in DRC). It is not part of CI.

`python3 model/gen_cases.py` regenerates the test vectors in `tests/cases/`.

`build/` holds every output. Point it at a cache folder if you want results to
survive a fresh checkout.

## Documents

- `doc/plan.rst`: the specification, with clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, resets and error cases.
- `doc/floorplan.rst`: the floorplan, derived from the first synthesis, and the clock tree, routing and ECO.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/integration.rst`: how to place the block: pins, supply, clocks, resets, scan, views.
- `doc/release.rst`: what releases 1.3, 1.2.1, 1.2, 1.1 and 1.0 hold and what stays open.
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
the behaviour at the ports as it was on the locked bench. Releases 1.2.1
and 1.3 change the function only through the functional ECOs of `eco/`,
whose patches `rtl/` now holds.

## Open items

- Four mutants of the draw survive (`tb/README.rst`, *Mutants that no run
  can catch*, `runs/function-06.rst`): 0 and 5, which no input reaches; 16,
  whose difference the longer `STATUS[3]` window of release 1.3 hides; and
  23, which with the scan chaining of 1.3 changes no decision (reasoned from
  the RTL, not proved). The check passes at 26 of 30, on its bar.
- The bench leaves out what `tb/README.rst` lists under *Not checked*.
- The `clk`-to-`pclk` pin skew that capture tolerates is 0.11 ns at the
  slow corner and 0.05 ns at the fast one, far below the tree's 0.6 ns, and
  a reset released in test mode is not timed (`doc/design_review.rst`, M8
  and M9). Capturing one domain a cycle avoids the first, by reasoning, not
  by a timing run.
- The ECO stages judge slew on the layout tool's extraction, which reads
  about 10% less than sign-off's at the slow corner. The worst pin is at
  0.592 ns of the 0.6 ns limit, in the new logic of the functional ECO.
- The equivalence check of release 1.3 compares the final netlist with the
  netlist of 1.2.1 with the new cones in it, because against a whole
  synthesis of `rtl/` it left 26 multiplier registers undecided; the rtl
  check compares with `rtl/` and rests 938 of 21,235 points on random
  cycles (`runs/eco-02.rst`).
- The timing views give `rx_valid` 32 ps less hold at the slow corner than
  flat timing does (`doc/integration.rst`, *Views against flat timing*).
- The filter proof (`make fir-proof`, `runs/equivalence-02.rst`) assumes
  `scan_en` 0, strobes low in reset, samples at least 8 cycles apart and a
  walk move only with its walk point, and it takes about 5 minutes, so CI
  does not run it.
- Power comes from activity without cell delays, so glitch power is left
  out, and from sign-off's SRAM model, which multiplies the probabilities of
  an SRAM's pins (`runs/power-01.rst`). The power windows keep their times
  from release 1.2 while the workload's events now come 138 ns later.
- The block has no metal or Activ fill, so the kit's density rules, which
  the sign-off configuration leaves out, fail on it alone: 65 markers, the
  same in 1.2.1 and 1.3 (`runs/keepout-01.rst`). The chip's fill must cover
  them.
- ATPG, the pattern set and fault coverage stay with the chip's test team;
  the chains and one capture cycle of 64 random patterns are simulated.
