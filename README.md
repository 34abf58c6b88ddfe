# Polperro-TDP

Polperro-TDP is the fractional-Fourier small-target detector of a marine
surveillance radar processor. For every range cell of a 64-pulse window it
correlates the pulses with chirp-z kernels at up to 24 chirp rates and 16
zoomed Doppler bins, keeps each cell's rate-Doppler peak, and at window end
reports the cells that pass an ordered-statistic threshold across range and a
peak-to-mean test. The block is `tdp_top`, flat, in IHP SG13G2 at 120 MHz, with
two lanes, about 58,000 logic cells and 11 SRAM macros.

![tdp_top after the first full pass](runs/tdp_top_routed.png)

The block is **not signed off**. The first full pass (run 005) reached a GDS
with 87 router violations, 452 antenna nets and a func setup miss of
4.1 ns in sign-off (1.6 ns in the flow's own report, which leaves out the scan
ports' budget). Its sign-off run had judged timing, equivalence, crossings,
structure, antennas, gate simulation, power, IR, LVS and the own checks when
this was written, and not yet the DRC deck. Every known miss is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| cell time at 24 rates | at most 12,288 cycles | 12,288 | `test=sustained`, run 003, 6fc0112 |
| bench runs on RTL | all pass | 12 of 12 | `make ci-function`, 6fc0112 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 control | `make ci-function`, 6fc0112 |
| line and branch coverage | 90% each | 100%, 100% | `make ci-function`, 6fc0112 |
| logic cells | about 31,000 (ceiling 62,000) | 56,647 instances after synthesis, scan and ties | run 004, e381677 |
| utilization at start of placement | 53% | 53.0% | run 004, e381677 |
| outline (frozen) | north-south twice east-west | die 1,479.84 x 3,039.12 um, core 1,459.68 x 2,918.16 um | run 004, e381677 |
| placed clk_core WNS, slow | no worse than -0.42 ns | +0.053 ns | run 004, e381677 |
| SRAM clock lead | 0.3 to 0.6 ns | 0.41 to 0.51 ns at slow, extracted, `make clock-report` (register skew 0.59 ns) | run 005, e381677 |
| global-route overflow | 0 | 669 after the clock trees | run 005, e381677 |
| routed timing, both modes, slow and fast | not negative | missed: func setup -4.087 ns at slow in sign-off (552 endpoints, worst from the scan_in budget); hold met at every corner; shift met | run 005, e381677 |
| static IR drop at peak power | 1.6% per rail | VDD 1.15%, VSS 1.04% at 115 mW, typical corner (1.44% and 1.30% at 1.25 times) | run 005, e381677 |
| current density at 1.25 x peak | 70% of the LEF limit | 59.5% worst (a Metal1 rail of VDD), `make current-density` | run 005, e381677 |
| DRC, LVS | clean | DRC not judged yet; LVS 1 short, from 11 routing shorts to the supplies | run 005, e381677 |

## State

The RTL is frozen (doc/plan.rst, RTL freeze), with the outline above. The
testbench passes on the RTL, with full line and branch coverage and three
mutant survivors that no bench run at two lanes can tell apart (runs/003 and
the notes in `tb/tdp_tb.sv`). The flow runs from synthesis to GDS and the
hand-off views. Routability was the open problem, and run 004 found its
causes: a global-route overflow of 96 is left after placement. The first full pass (run 005) misses setup by 1.6 ns on
extracted wires, mostly on the new access clock gates of the pulse-buffer
banks, and antenna repair is not yet in the flow. Design-review findings 12 and 13 are
still open (doc/design_review.rst).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan and current-density checks |
| `make bench` | every bench run on the RTL, in Verilator |
| `make place` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make final gds` | clock trees, global and detailed route, fill, the ECO stage, final database and GDS |
| `make signoff` | everything above, then `signoff run signoff/tdp_top.toml` and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC per mode |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, utilization at the start of placement included |
| `make clock-report` | skew and insertion delay of each clock at registers and SRAM pins, slow and fast |
| `make scan-flush`, `make reset-x` | shift patterns through every scan chain, and a four-state reset simulation, on the final netlist (Icarus) |
| `make current-density` | holds every rail, strap and via to 70% of the LEF limit at 1.25 times the sign-off currents |

Each own check has a `-selftest` target that must see it fail on a broken
input. `.ci/run` runs the CI steps on a clean checkout. Stage databases go to
`build/tdp_top/`, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking, RTL
  freeze and the derived budgets.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where
  requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
