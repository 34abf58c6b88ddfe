# Polperro-TDP

Polperro-TDP is the fractional-Fourier small-target detector of a marine
surveillance radar processor. For every range cell of a 64-pulse window it
correlates the pulses with chirp-z kernels at up to 24 chirp rates and 16
zoomed Doppler bins, keeps each cell's rate-Doppler peak, and at window end
reports the cells that pass an ordered-statistic threshold across range and a
peak-to-mean test. The block is `tdp_top`, flat, in IHP SG13G2 at 120 MHz, with
two lanes, about 56,000 logic cells, 442 spare cells, 1.8 nF of decap and 11 SRAM
macros.

![tdp_top routed, run 035 (release 1.2)](runs/tdp_top_routed.png)

![Cells, wires and fill of Metal1 to Metal3 and Activ, 40 um at the west end of the SRAM column's open band, run 035](runs/tdp_top_detail.png)

## Targets and results

The table gives release 1.2's results. Layout rows are run 035's, `make
signoff` at commit `03e6306` on release 1.2's layout, whose sign-off command
ended in `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with every own check passed (below). Rows that run 035 did
not measure again name their run.

| target | specification | measured | run, commit |
|---|---|---|---|
| cell time at 24 rates | at most 12,288 cycles | 12,288 (24,576 at one lane, 8,192 at three, `make lanes`) | `test=sustained`, run 003, 6fc0112; lane counts 8b18bee |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items on the RTL; every run on both netlists (gatesim, 24 of 24) | sign-off, run 035, 03e6306 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 control; the survivors (21, 105, 108) are explained in `tb/tdp_tb.sv`, and `make lanes` catches survivor 107 at three lanes | sign-off, run 035, 03e6306 |
| line and branch coverage | 90% each | 100%, 100% | sign-off, run 035, 03e6306 |
| logic cells | about 31,000 (ceiling 62,000) | 47,753 logic cells in sign-off's count (55,439 instances at the floorplan, after synthesis, scan and ties) | sign-off, run 035, 03e6306 |
| utilization at start of placement | 53% | 52.86% (`make check-floorplan`) | run 031, fdb3290 |
| outline (frozen, locked) | die at most 4,497,412 um2 | 1,479.84 x 3,039.12 um, 4,497,411 um2 | run 031, fdb3290 |
| placed clk_core WNS, slow | no worse than -0.42 ns | -0.033 ns after detailed placement, on wire estimates 1.3 times the Steiner length | run 033 (stages of run 035), 9bf3f79 |
| SRAM clock lead | 0.3 to 0.6 ns | met: 0.430 to 0.516 ns at slow, extracted; 0.191 to 0.245 ns at fast; `make clock-report` | run 035, 03e6306 |
| global-route overflow | 0 | missed at global route: the route stage's last global route left 6 overflows; detailed routing ended clean, and sign-off's routing check passed | run 033 (stages of run 035), 9bf3f79 |
| routed timing, both modes, slow and fast | not negative | met: func setup +0.103 ns at slow (lane 0's `first` flag into `u_w_mul.re_save[20]`), +1.825 ns typical, +2.598 ns fast; hold +0.042 ns at fast (`read_data[20]` into `read_data[18]` along the scan chain); shift setup +14.571 ns at slow, hold +0.042 ns | sign-off, run 035, 03e6306 |
| SRAM pin limits (Liberty slew and capacitance) | met | met: sign-off's `electrical` group, 19 of 19 | sign-off, run 035, 03e6306 |
| netlist against RTL | proved | passed, compared with `scan_en` at 0; 12 of 21,863 compare points rest on random cycles | sign-off, run 035, 03e6306 |
| static IR drop | 2% per rail at 1.25 times the peak power | worst rail 1.47%: 1.25 times the drop measured at the peak power, since drop scales with current | sign-off, run 035, 03e6306 |
| static IR drop, derived form | 1.6% per rail at the measured peak power | worst rail 1.18% (14.15 mV) at 124.71 mW, typical corner, in the peak window of window 2's burst | sign-off, run 035, 03e6306 |
| current density at 1.25 x peak | 70% of the LEF limit | 52.6% worst, a Metal1 rail of VDD at (1121.7, 865.6) um (`make current-density`, in the peak window) | run 035, 03e6306 |
| antennas | none | none in sign-off; the strict reading of the kit's deck (`make antenna-strict`): no gate over any rule | sign-off and own check, run 035, 03e6306 |
| scan chains | every flop on a chain, flushed | passed, all 8 chains; the 34 spare flops are counted on no chain, `make scan-flush` | run 035, 03e6306 |
| four-state reset simulation | no control output unknown | passed, `cfg_bresp[0]` and `cfg_rresp[0]` at 0, `make reset-x` | run 035, 03e6306 |
| routing, LVS | clean | clean, with the fill (the routing trace reads the fill shapes) | sign-off, run 035, 03e6306 |
| DRC | clean | clean with the fill (the kit's deck; density rules not run by sign-off) | sign-off, run 035, 03e6306 |
| density | the kit's 25% in every 800 um window | met on every metal layer: lowest windows Metal3 26.00%, Metal2 26.14%, Metal4 27.82%, Metal1 30.72%, Metal5 30.74% (`make density-windows`) | run 035, 03e6306 |
| timing with the fill | setup at slow no worse than release 1.0's +0.063 ns | **missed**: +0.0368 ns with the fill on `VSS` (`make filled-timing` passes, as it holds the block to 0), lane 1's `first` flag into `u_c_mul.re_save[57]`; hold +0.0393 ns at fast; setup -0.0924 and -0.2276 ns with 5% and 10% more wire capacitance | run 035, 03e6306 |

## Release 1.2

Release 1.2 mends two faults of the AXI4-Lite slave, times `scan_en` in shift
mode, and takes the power window at the peak load. Its layout is run 035
(`runs/035-release-1.2-useful-skew.rst`): run 033's stages from synthesis to
the pin ECO stage (`runs/033-release-1.2-layout.rst`, an empty build folder at
`9bf3f79`), run 034's setup ECO stage (`587bd1a`,
`runs/034-release-1.2-setup-eco.rst`), then the useful skew ECO and final
stages at `03e6306`. The stages before it hash the same inputs at `03e6306`,
so their databases are what a clean build of that commit makes at 8 flow
threads. `make signoff` in a clean clone at `03e6306` ended with every own
check passed and the sign-off command's **SIGNOFF PASS** (30 passed; not
applicable: frozen, rebuilt, levels, faults). While it ran, record runs of
the sign-off command on the same layout (`--record --only`) rewrote
`runs/signoff.csv` in that clone, before its record check read the file;
commits `b6e22ad` and `2a0eec2` hold the file as they wrote it.

| step | verdict | time |
|---|---|---|
| `make build/tdp_top/final.gds` in a clean clone at `03e6306`, then `make signoff` there | the stages to the setup ECO stage reused (their inputs hash the same); the useful skew ECO and final stages and the GDS built from 20:42 to 21:09 UTC, and `make signoff` found them up to date | 27 min to GDS |
| `make signoff`, own checks | all passed: floorplan, clock report, scan flush, reset-x, strict antenna, filled timing and its self-test, density windows, current density | |
| `make signoff`, sign-off command | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`; DRC with the extra rules and the fill took 5,110 s | 90 min |
| `signoff run signoff/tdp_top.toml --release`, in the clone at `4e8360e` (the flow of `03e6306`; later commits change documents and the record file) | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the release bars; the kit's extra DRC rules are not run in a release over 10,000 cells | 48 min |
| `make views SIGNOFF_DIR=build/signoff/tdp_top`, `make views-selftest` in the same clone | passed: 1,048 arcs a corner within tolerance of flat timing (largest difference among the listed arcs 1.12 ps, 25.6% of its tolerance), the antenna figures of 259 signal pins equal to the database's, GDS outline equal to the abstract's; the self-test passed. The IR and current-density reports are from `make signoff`'s IR result | about 25 min |

After the detailed route come the ECO, pin ECO, setup ECO and useful skew
ECO stages. The setup ECO stage (`flow/setup_eco.tcl`)
buffers drivers over 0.6 ns of slew on setup paths, takes down oversized
loads and sizes, in up to three passes. Its passes do not converge on the
last paths, chains of a dozen `sg13g2_xor2_1` in the lanes' multipliers,
where its pin swaps and size-ups trade one branch against another (run 034
ended at -0.055 ns). The useful skew ECO stage (`flow/skew_eco.tcl`) then
delays the clock of each register under 0.10 ns of setup at slow by
`sg13g2_buf_1` at its clock pin, where the paths that it starts and its
hold have time to spare (plan, Clocks, resets and modes). In run 035 it
delayed 10 registers with 15 buffers and took setup at slow to +0.103 ns.

Mended in release 1.2, in the sources and the flow:

- A write or read that `rst_cfg_n` cut off before its handshake was carried
  out. The slave now passes an access on only at an edge where its handshake
  takes place and the reset pin is high (`test=reset_cfg`).
- `cfg_bresp[0]` and `cfg_rresp[0]` kept their power-up value until the first
  response. Both are a constant 0 in the RTL; every bench run and `make
  reset-x` check them after reset.
- `scan_en` was timed in no sign-off mode, since shift held it at 1. Shift
  now leaves it free and times shift, capture and `scan_en` itself at the
  test clock. That found `scan_en`'s fanout built as chains of up to 101
  `sg13g2_buf_1` (setup -11.08 ns at slow on the clock tree database), which
  the ECO stage now rebuilds as a balanced tree (plan, Clocks, resets and
  modes). The timing models carry `scan_en`'s arcs.
- The sustained run's power window was the burst of window 1 during the first
  cell after reset. It is now window 2's burst at the start of window 1's
  search, with window 0's last peak search, detection pass and report beats
  (plan, Peak window).
- Eight statements of the interface note made exact: cell time and
  `CELL_CYCLES`, the `ZOOM_STEP` reset value, slave latency, the start of a
  window's search, counter timing, the core reset at the slave, stop, and
  window parity.

The bench runs, mutants and coverage pass on the release 1.2 RTL
(`signoff run --only lock,design,bench,mutants,coverage`: 16 of 16 bench
items, mutants 29 of 30 and 18 of 20 in control, coverage 100% of lines and
branches), run beside run 031's layout, where sign-off counted 48 s for the
bench runs against its guide of 40 s (30.1 s of Verilator time alone). No
ECO script or metal patch of an earlier layout is kept in the tree.

Open in release 1.2:

- Setup with the fill is +0.0368 ns at slow with every fill shape on `VSS`
  (lane 1's `first` flag into `u_c_mul.re_save[57]`, +0.118 ns without
  fill), under release 1.0's +0.063 ns. The fill took 0.08 ns from that
  path, twice the setup ECO stage's fill allowance of 0.04 ns, though the
  timed fill keeps 2 um from its wires.
- The useful skew took hold at fast from +0.052 to +0.042 ns. The worst hold
  path is now the scan chain's `read_data[20]` into `read_data[18]`, a
  register that the stage delayed by two buffers. The stage holds each
  register to 0.05 ns of hold on its own timing before the reroute, where
  `read_data[18]` read +0.081 ns. After the reroute the last of its two
  buffers stands 25 um from it and the first 36 um from that one (cell
  origins), and the longer clock nets gave it more delay than the stage
  had timed. Its comment expects a clock pin net a few
  microns long.
- The setup ECO stage does not converge by itself, and its three passes
  take about 1.5 hours of the layout's time; the useful skew ECO stage
  closes what it leaves. `flow/setup_eco.tcl` repeats code of
  `flow/pin_eco.tcl`, and `flow/skew_eco.tcl` repeats its reading and
  reporting steps.
- `scan_en` in release 1.1's layout. Release 1.1 was built by the same
  stages and signed off with shift holding `scan_en` at 1, so its `scan_en`
  tree was never timed. On run 031's clock tree database, built the same
  way, `scan_en` reached its loads up to 53 ns after the launch edge at slow
  (setup -11.08 ns against its 10 ns budget in the 40 ns shift period).

## Release 1.1

Release 1.1 is commit `3956436`. It fills the block, times it with the
fill, wins back the setup margin at its cause, and puts antenna figures into
the abstract. Run 030 built it (record: `runs/030-release-1.1.rst`):

| step | verdict | time |
|---|---|---|
| `make signoff`, flow | every stage passed, from an empty build folder; the stages before the ECO stage were built at `edbba56` and equal a clean build of `3956436` (their inputs are unchanged; a second clean clone gave byte-equal databases through the pin ECO's third pass) | 2 h 51 min to GDS |
| `make signoff`, own checks | all passed but current density, which found no IR result after the sign-off step was killed for memory (below); it passed once that step had run again | |
| `signoff run signoff/tdp_top.toml --release` | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the release bars | 45 min |
| `signoff run signoff/tdp_top.toml --record` | `SIGNOFF PASS tdp_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`; it wrote `runs/signoff.csv` | 61 min |
| `signoff run signoff/tdp_top.toml` (`make signoff`'s step, run again on its own) | `SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`; DRC with the extra rules and the fill took 2,608 s; `make current-density` then passed on its IR result | 44 min |
| `make views`, `make views-selftest` | passed: 976 arcs a corner within tolerance of flat timing (largest difference 1.97 ps, no arc over 25.4% of its tolerance), 261 abstract pins and the antenna figures of 259 signal pins equal to the database's, GDS outline equal to the abstract's; the self-test passed. The IR and current-density reports of the views are from the release run's IR result (`SIGNOFF_DIR=build/signoff/release`) | 7 min 45 s |

Closed in release 1.1:

- Fill. Metal1 to Metal5 and TopMetal1 carry floating fill in the final
  database and the GDS, and the GDS carries Activ fill (doc/plan.rst, Fill).
  Every 800 um window of the block's own layers meets the kit's 25%. Over
  the block alone the global figures meet the kit's minimums but on Metal2
  (34.80% against 35%) and TopMetal2, which the chip judges over its whole
  area (doc/integration.rst, Fill and density).
- Timing with the fill. Sign-off's extraction leaves fill out, so `make
  filled-timing` times the block with every fill shape joined to `VSS`, an
  upper bound: setup +0.045 ns at slow and hold +0.038 ns at fast. The fill
  keeps 2 um from the wires of the paths under 0.3 ns of slack (timed fill).
- Setup margin at its cause. The phasor loops' gated clocks arrived 0.47 ns
  ahead of the register tree, which the paths into the loops lost; the clock
  stage now delays each loop's clock gate until its paths in and out are
  balanced (runs 029 and 030). Lane 0's loop now captures 0.23 ns before the
  flag's launch, but the repairs after the tree lengthened the flag's path,
  so sign-off's setup at slow rose only from +0.063 to +0.070 ns.
- Antenna figures. Every signal pin of the abstract carries
  `ANTENNAGATEAREA` or `ANTENNADIFFAREA`, held to the database by the views
  check.

Open:

- Power, drop and current density were measured up to run 030 in the
  earlier power window, the burst of window 1 during the first cell after
  reset.
- Setup with the fill is +0.045 ns at slow, under release 1.0's +0.063 ns,
  and hold at fast is +0.040 ns (+0.050 ns in release 1.0). The loops' clock
  delay won back 0.24 ns of skew, and the repairs after it lengthened the
  same path's data by 0.19 ns. With every wire 5% higher and the fill on
  `VSS`, setup at slow reads -0.075 ns (run 030 record).
- The sign-off run inside `make signoff` was killed by the out-of-memory
  handler while the release and record runs ran beside it, and passed when
  run again on its own. A clean checkout's `make signoff` in one go, without
  that rerun and the fixes pulled in on the way, was not completed.
- TopMetal2 and its 25% are the chip's, and so are the global density
  minimums over the whole chip (Metal2 reads 34.80% over the block alone).
- The netlist check rests 12 of 21,877 compare points on random cycles; the
  drop is static only; crosstalk and signal-wire electromigration were not
  analysed; there is no ATPG figure and the SRAM BIST is tied off; the final
  stage reads the pin ECO's database through DEF (doc/integration.rst, Not
  checked).

Release 1.0 is commit `f5bb0e0`, built by run 028 from a clean checkout
(`runs/028-release-1.0.rst`): SIGNOFF PASS with every own check, without
fill, at setup +0.063 ns (slow) and hold +0.050 ns (fast).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan, current-density and strict antenna checks, the IR map and the lane-count check |
| `make bench` | every bench run on the RTL, in Verilator; with `START=ones` or `START=random` (and `SEED`) every register starts from ones or a random state instead of zeros |
| `make lanes` | every bench run at one and three lanes, each count built in a folder of its own (`LANES_BUILD`), with the sustained run's cell time |
| `make lanes-selftest` | reads the RTL in Yosys and Verilator at `LANES` 0 to 4, and fails unless 1 to 3 are taken and 0 and 4 are refused by the range check |
| `make place` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make final gds` | clock trees, global and detailed route, fill cells, the ECO stage, the pin ECO stage, the setup ECO stage, the useful skew ECO stage, final database with its metal fill, and GDS with its Activ fill |
| `make signoff` | everything above, then `signoff run signoff/tdp_top.toml` beside the project's own checks, and current density on its IR result |
| `make views` | hand-off views after `make signoff`: GDS, routed database, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC per mode, and the IR drop map and current density at 1.25 times the peak load |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, utilization at the start of placement included, and counts the spare cells |
| `make clock-report` | skew and insertion delay of each clock at registers and SRAM pins, slow and fast |
| `make scan-flush`, `make reset-x` | shift patterns through every scan chain, and a four-state reset simulation in which every control output is known and bit 0 of each response is 0, on the final netlist (Icarus) |
| `make current-density` | holds every rail, strap and via to 70% of the LEF limit at 1.25 times the sign-off currents |
| `make antenna-strict` | the kit's antenna deck on the final GDS, with a diode counted only from the layer that joins it on (KLayout); lists gates over the rule's 200 and fails over 220 |
| `make ir-map` | the worst static drop per tile of each supply net, from the sign-off node voltages |
| `make filled-timing` | setup at slow and hold at fast with every fill shape joined to `VSS`, which sign-off's extraction leaves out; setup at 5% and 10% more wire capacitance as figures |
| `make density-windows` | global density and the lowest and highest 800 um window of each layer on the final GDS |
| `make picture` | the layout pictures in `runs/` |

Each own check has a `-selftest` target that must see it fail on a broken
input. `.ci/run` runs the CI steps on a clean checkout. Stage databases go to
`build/tdp_top/`, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking, RTL
  freeze, lane counts, decap, spare cells and fill, and the derived budgets.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where
  requests meet.
- `doc/integration.rst`: the hand-off views and their check against flat
  timing, pins and their antenna figures, power taps, fill and density,
  timing with the fill, clock insertion delays, spare cells, test and the
  limits of the hand-off.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
