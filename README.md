# Polperro-TDP

Polperro-TDP is the fractional-Fourier small-target detector of a marine
surveillance radar processor. For every range cell of a 64-pulse window it
correlates the pulses with chirp-z kernels at up to 24 chirp rates and 16
zoomed Doppler bins, keeps each cell's rate-Doppler peak, and at window end
reports the cells that pass an ordered-statistic threshold across range and a
peak-to-mean test. The block is `tdp_top`, flat, in IHP SG13G2 at 120 MHz, with
two lanes, about 56,000 logic cells, 442 spare cells, 2.0 nF of decap and 11 SRAM
macros.

![tdp_top routed, run 028 (release 1.0)](runs/tdp_top_routed.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| cell time at 24 rates | at most 12,288 cycles | 12,288 (24,576 at one lane, 8,192 at three, `make lanes`) | `test=sustained`, run 003, 6fc0112; lane counts 8b18bee |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items on the RTL; every run on both netlists (gatesim, 24 of 24) | sign-off, run 028, f5bb0e0 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 control; the survivors are explained in `tb/tdp_tb.sv`, and `make lanes` catches survivor 107 at three lanes | sign-off, run 028, f5bb0e0 |
| line and branch coverage | 90% each | 100%, 100% | sign-off, run 028, f5bb0e0 |
| logic cells | about 31,000 (ceiling 62,000) | 47,662 logic cells in sign-off's count (56,051 instances after synthesis, scan and ties) | sign-off, run 028, f5bb0e0 |
| utilization at start of placement | 53% | 52.86% (`make check-floorplan`) | run 028, f5bb0e0 |
| outline (frozen, locked) | die at most 4,497,412 um2 | 1,479.84 x 3,039.12 um, 4,497,411 um2 | sign-off `goals`, run 028, f5bb0e0 |
| placed clk_core WNS, slow | no worse than -0.42 ns | -0.266 ns after detailed placement, on wire estimates 1.3 times the Steiner length | run 028, f5bb0e0 |
| SRAM clock lead | 0.3 to 0.6 ns | met: 0.412 to 0.475 ns at slow, extracted, set by the clock stage (pin ECO moved no tap); 0.168 to 0.222 ns at fast; `make clock-report` | run 028, f5bb0e0 |
| global-route overflow | 0 | 0 on every global route of the route stage; detailed routing clean | run 028, f5bb0e0 |
| routed timing, both modes, slow and fast | not negative | met: func setup +0.063 ns at slow, +2.048 ns typical, +2.845 ns fast; hold +0.050 ns at fast; shift met | sign-off, run 028, f5bb0e0 |
| netlist against RTL | proved | passed, but not a full proof: 12 of 21,877 compare points rest on 20,000 random cycles | sign-off, run 028, f5bb0e0 |
| static IR drop | 2% per rail at 1.25 times the peak power | VDD 1.46%, VSS 1.13%: 1.25 times the drop measured at the peak power, since drop scales with current | sign-off, run 028, f5bb0e0 |
| static IR drop, derived form | 1.6% per rail at the measured peak power | VDD 1.17% (14.06 mV), VSS 0.90% at 118.1 mW, typical corner (`runs/028-ir-map.txt`) | sign-off, run 028, f5bb0e0 |
| current density at 1.25 x peak | 70% of the LEF limit | 47.3% worst, a VSS Metal1 rail at the mouth of the a2 and a3 pair channel (`make current-density`) | run 028, f5bb0e0 |
| antennas | none | none in sign-off; the strict reading of the kit's deck (`make antenna-strict`): no gate over any rule | sign-off and own check, run 028, f5bb0e0 |
| scan chains | every flop on a chain, flushed | passed, all 8 chains; the 34 spare flops are counted on no chain, `make scan-flush` | run 028, f5bb0e0 |
| four-state reset simulation | no control output unknown | passed, `make reset-x` | run 028, f5bb0e0 |
| SRAM pin limits (Liberty slew and capacitance) | met | met on every SRAM pin | sign-off, run 028, f5bb0e0 |
| routing, LVS | clean | clean | sign-off, run 028, f5bb0e0 |
| DRC | clean | clean (the kit's deck; sign-off notes that density was not checked) | sign-off, run 028, f5bb0e0 |

## Release 1.0

Release 1.0 is commit `f5bb0e0`, tagged `v1.0`. Run 028 built it in a clean
checkout with an empty build folder (record: `runs/028-release-1.0.rst`):

| step | verdict | time |
|---|---|---|
| `make signoff` | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and every own check passed | 3 h 11 min |
| `signoff run signoff/tdp_top.toml --release` | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the release bars | 23 min |
| `signoff run signoff/tdp_top.toml --record` | `SIGNOFF PASS tdp_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`; it wrote `runs/signoff.csv` | 37 min |
| `make views`, with the views check | passed: every Liberty arc within its tolerance of flat timing at slow, typical and fast (976 arcs a corner; the largest difference 1.65 ps, a clock-to-output arc with a tolerance of 6.65 ps), 261 abstract pins equal to the database's, GDS outline equal to the abstract's | 7 min |
| `make views-selftest` | passed | 10 s |

The command refuses `--release` and `--record` in one run, so the two ran
separately on the same databases. `runs/signoff.csv` holds the figures that
the `--record` run wrote, and the layout picture and `runs/028-ir-map.txt`
are from run 028.

Closed: every target in the table above, in both modes and at every corner;
the hand-off views, held to flat timing; 442 spare cells and 2.0 nF of decap.

Open, none of them a sign-off item, each for the chip to know:

- Fill. The block holds no fill and lies under the kit's 25% window density
  on Metal2 to Metal5, so the chip must fill inside it. That fill is not
  timed, and setup at slow is lost once it adds about 3% of wire
  capacitance (doc/integration.rst, Fill and density). Timed fill inside the
  block is the first item for the next release.
- The abstract has no antenna figures on its pins; the integration notes
  give each input's gate area (Antenna data at the pins).
- Setup keeps +0.063 ns at slow and hold +0.050 ns at fast. The 9 ps lost
  against run 026 on the same path come from a later clock leaf at its
  launch flop; the VDD drop's rise from 1.08% to 1.17% is local to the b0
  and b1 pair channel, and its cause there was not traced (run 028 record).
- The netlist check rests 12 of 21,877 compare points on random cycles.
- The drop is static only, and crosstalk and signal-wire electromigration
  were not analysed (doc/integration.rst, Not checked).
- The final stage reads the pin ECO's database through DEF, because odb's
  name lookup looped on it; the fault was not reduced to a test case. The
  ECO rounds leave 2.012 nF of the planned 2.1 nF of decap.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan, current-density and strict antenna checks, the IR map and the lane-count check |
| `make bench` | every bench run on the RTL, in Verilator |
| `make lanes` | every bench run at one and three lanes, each count built in a folder of its own (`LANES_BUILD`), with the sustained run's cell time |
| `make lanes-selftest` | reads the RTL in Yosys and Verilator at `LANES` 0 to 4, and fails unless 1 to 3 are taken and 0 and 4 are refused by the range check |
| `make place` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make final gds` | clock trees, global and detailed route, fill, the ECO stage, the pin ECO stage, final database and GDS |
| `make signoff` | everything above, then `signoff run signoff/tdp_top.toml` and the project's own checks |
| `make views` | hand-off views after `make signoff`: GDS, routed database, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC per mode, and the IR drop map and current density at 1.25 times the peak load |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, utilization at the start of placement included, and counts the spare cells |
| `make clock-report` | skew and insertion delay of each clock at registers and SRAM pins, slow and fast |
| `make scan-flush`, `make reset-x` | shift patterns through every scan chain, and a four-state reset simulation, on the final netlist (Icarus) |
| `make current-density` | holds every rail, strap and via to 70% of the LEF limit at 1.25 times the sign-off currents |
| `make antenna-strict` | the kit's antenna deck on the final GDS, with a diode counted only from the layer that joins it on (KLayout); lists gates over the rule's 200 and fails over 220 |
| `make ir-map` | the worst static drop per tile of each supply net, from the sign-off node voltages |

Each own check has a `-selftest` target that must see it fail on a broken
input. `.ci/run` runs the CI steps on a clean checkout. Stage databases go to
`build/tdp_top/`, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking, RTL
  freeze, lane counts, decap and spare cells, and the derived budgets.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where
  requests meet.
- `doc/integration.rst`: the hand-off views and their check against flat
  timing, pins, power taps, clock insertion delays, spare cells, test and the
  limits of the hand-off.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
