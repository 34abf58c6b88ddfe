# Polperro-TDP

Polperro-TDP is the fractional-Fourier small-target detector of a marine
surveillance radar processor. For every range cell of a 64-pulse window it
correlates the pulses with chirp-z kernels at up to 24 chirp rates and 16
zoomed Doppler bins, keeps each cell's rate-Doppler peak, and at window end
reports the cells that pass an ordered-statistic threshold across range and a
peak-to-mean test. The block is `tdp_top`, flat, in IHP SG13G2 at 120 MHz, with
two lanes, about 51,000 logic cells and 11 SRAM macros.

![tdp_top after detailed placement](runs/tdp_top_placed.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| cell time at 24 rates | at most 12,288 cycles | 12,288 | `test=sustained`, run 003, dc2d3fe |
| bench runs on RTL | all pass | 11 of 11 | run 003, dc2d3fe |
| mutants | 26 of 30, 14 of 20 control | passed, 5 survivors open | run 003, dc2d3fe |
| logic cells | about 31,000 (ceiling 62,000) | 50,947 (2 lanes) | run 001, b3f5f57 |
| utilization at start of placement | 53% | 53.0% | run 002, 6c62c52 |
| placed clk_core WNS, slow, with scan, OCV, uncertainty | no worse than -0.42 ns | +0.012 ns | run 002, 6c62c52 |
| placed hold, fast | not negative | +0.051 ns | run 002, 6c62c52 |
| routed timing, both modes, slow and fast | not negative | not run yet | |
| static IR drop at peak power | 1.6% per rail | not run yet | |
| current density at 1.25 x peak | 70% of the LEF limit | not run yet | |
| DRC, LVS | clean | not run yet | |

## State

The RTL, the reference model and the testbench are complete, and every bench
run passes on the RTL. The design is synthesized, scan-replaced, floorplanned,
given its power grid and placed at 8.333 ns. Clock trees, routing, GDS and the
full sign-off are not done yet, so the block is not signed off. Open items are
listed in `signoff/pending`. Also open: five surviving mutants (run 003), the
global-route congestion at the pulse-buffer channel mouths (run 002), and a
plane-store assertion that fires during reset from a random start (run 003).
The logic is about 51,000 cells, not the planned 31,000 (run 001).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools on the machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | every bench run on the RTL, in Verilator |
| `make place` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`.ci/run` runs `make ci` on a clean checkout. Stage databases go to
`build/tdp_top/`.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and
  the derived budgets.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where
  requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
