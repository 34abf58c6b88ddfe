# Polperro-TDP

Polperro-TDP is the fractional-Fourier small-target detector of a marine
surveillance radar processor. For every range cell of a 64-pulse window it
correlates the pulses with chirp-z kernels at up to 24 chirp rates and 16
zoomed Doppler bins, keeps each cell's rate-Doppler peak, and at window end
reports the cells that pass an ordered-statistic threshold across range and a
peak-to-mean test. The block is `tdp_top`, flat, in IHP SG13G2 at 120 MHz, with
two lanes, about 56,000 logic cells and 11 SRAM macros.

![tdp_top routed, run 021](runs/tdp_top_routed.png)

The block is **signed off**: run 021 ends in `SIGNOFF PASS tdp_top: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with an empty
`signoff/pending`, and every own check passes, the strict antenna check
included. Func setup is +0.150 ns at the slow corner and hold +0.083 ns at
the fast corner; no SRAM pin, clock pin or net breaks its limit or an
antenna rule, and the nearest SRAM input slew is 8% under its limit. Run 021
began at the pin ECO stage from run 020's stage files, whose content stamps
matched. Run 020, `make signoff` from a clean checkout at bfd3820, had
passed with setup +0.046 ns; the pin ECO stage now reads each corner's
parasitics on sign-off's capacitance scale and moves setup-critical loads
ahead of hold delay cells that they do not need (`runs/021-corner-parasitics.rst`).
Global routing ends without overflow, since the route stage buffers every
group of loads that a net reaches only across an SRAM (run 016).
`runs/signoff.csv` holds run 021's figures, written by `signoff run --only
bench,size,placement,slack,exceptions,power,routing --record`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| cell time at 24 rates | at most 12,288 cycles | 12,288 | `test=sustained`, run 003, 6fc0112 |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items on the RTL; every run on both netlists (gatesim, 24 of 24) | sign-off, run 021, 6c28277 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 control; the three survivors are explained in `tb/tdp_tb.sv` | sign-off, run 021, 6c28277 |
| line and branch coverage | 90% each | 100%, 100% | sign-off, run 021, 6c28277 |
| logic cells | about 31,000 (ceiling 62,000) | 56,051 instances after synthesis, scan and ties | run 009, e5ab743 |
| utilization at start of placement | 53% | 52.91% | run 009, e5ab743 |
| outline (frozen) | north-south twice east-west | die 1,479.84 x 3,039.12 um, core 1,459.68 x 2,918.16 um | run 004, e381677 |
| placed clk_core WNS, slow | no worse than -0.42 ns | -0.096 ns, on wire estimates 1.3 times the Steiner length | run 009, e5ab743 |
| SRAM clock lead | 0.3 to 0.6 ns | 0.401 to 0.554 ns at slow, extracted (register skew 0.558 ns), `make clock-report` | run 021, 6c28277 |
| global-route overflow | 0 | 0 on every global route of the route stage (318 before the macro-crossing buffers, runs 009 to 015); detailed routing clean | runs 016 (3305a45) and 020 (bfd3820), from clean checkouts |
| routed timing, both modes, slow and fast | not negative | met: func setup +0.150 ns at slow, +2.140 ns typical, +2.861 ns fast; hold +0.083 ns at fast; shift met | sign-off, run 021, 6c28277 |
| netlist against RTL | proved | passed, but not a full proof: 12 of 21,862 compare points rest on 20,000 random cycles | sign-off, run 021, 6c28277 |
| static IR drop at peak power | 1.6% per rail | VDD 1.06%, VSS 0.97% at 119.0 mW, typical corner (`runs/021-ir-map.txt`) | sign-off, run 021, 6c28277 |
| current density at 1.25 x peak | 70% of the LEF limit | 40.5% worst (a VDD Metal1 rail), `make current-density` | run 021, 6c28277 |
| antennas | none | none in sign-off; the strict reading of the kit's deck (`make antenna-strict`): no gate over any rule | sign-off and own check, run 021, 6c28277 |
| scan chains | every flop on a chain, flushed | passed, all 8 chains, `make scan-flush` | run 021, 6c28277 |
| four-state reset simulation | no control output unknown | passed, `make reset-x` | run 021, 6c28277 |
| routing, LVS | clean | clean | sign-off, run 021, 6c28277 |
| DRC | clean | clean (the kit's deck; sign-off notes that density was not checked) | sign-off, run 021, 6c28277 |

## State

The RTL is frozen (doc/plan.rst, RTL freeze), with the outline above, and
the floorplan builds that outline; one change since, in run 009, gives the
lanes' pulse-0 flag a register of its own, for a reason from run 008's timing
report. The testbench passes on the RTL and both netlists, with full line and
branch coverage and three mutant survivors that no bench run at two lanes can
tell apart (runs/003 and the notes in `tb/tdp_tb.sv`). The flow runs from
synthesis to GDS and the hand-off views, with antenna repair at global route
and in the ECO stage. The route stage gives each group of loads that a net
reaches only across an SRAM a buffer beside the SRAM column
(`flow/macro_paths.tcl`), since the resizer's Steiner trees run straight across
the macros. Placement estimates take signal wires 1.3 times as long
as their Steiner trees, to cover the global router's detours, and the flow
holds every pin to 1.0 ns of slew (sign-off keeps the Liberty limits). After the ECO stage, a pin ECO stage on the ECO
result's own extraction sizes up drivers of SRAM pins near their limits,
buffers slow register clock pins, repairs hold and setup, and gives a diode
to every gate pin within 10% of an antenna limit; it runs twice, the second
pass on the first one's result and extraction, since its own reroute can
slow an SRAM input again (run 016). It reads the extraction on sign-off's
capacitance scale at each corner, and first moves each load under the setup
margin ahead of a hold delay cell that its hold slack can spare (run 021).
The hand-off views of run 021 were written by `make views`, and `doc/integration.rst` gives what the chip needs
to place, feed, clock and time the block. Design-review findings 12 and 13
are decided without an RTL change, with their reasons in
doc/design_review.rst.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan, current-density and strict antenna checks and the IR map |
| `make bench` | every bench run on the RTL, in Verilator |
| `make place` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make final gds` | clock trees, global and detailed route, fill, the ECO stage, the pin ECO stage, final database and GDS |
| `make signoff` | everything above, then `signoff run signoff/tdp_top.toml` and the project's own checks |
| `make views` | hand-off views after `make signoff`: GDS, routed database, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC per mode, and the IR drop map and current density at 1.25 times the peak load |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, utilization at the start of placement included |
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
  freeze and the derived budgets.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where
  requests meet.
- `doc/integration.rst`: the hand-off views, pins, power taps, clock
  insertion delays, test and the limits of the hand-off.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
