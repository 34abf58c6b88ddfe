Run 009: detour-aware wire estimates, a flow slew limit and the pulse-0 register
================================================================================

Run 009 is ``make signoff`` in a fresh clone at commit ``e5ab743`` with an
empty build folder (8 threads for the clock, routing and ECO stages, 12 for
sign-off). Against run 008 it changes three things, each from a report of run
008:

- RTL: the lanes' pulse-0 flag (``first``) comes from its own register in the
  search control, beside ``pulse``, in place of a compare of ``pulse`` in each
  lane. The reason is run 008's sign-off timing: 507 of its 754 setup misses
  at slow ran from the pulse register through that compare (three gates,
  about 0.47 ns) and its fanout into the seed selects of both lanes' phasor
  multipliers. The bench, coverage and mutants pass with the change
  (``signoff run --only lock,design,bench,mutants,coverage``: 16 of 16 bench
  items, coverage 3 of 3, mutants with the same three survivors 21, 104 and
  107 as before).
- Wire estimates: placement estimates take signal wires 1.3 times as long
  (``signal_detour_factor`` in ``flow/setup.tcl``); clock wires keep the plain
  estimate.
- A flow slew limit of 1.0 ns on every pin (``flow_max_transition``), read
  with the constraints at every stage; sign-off keeps the Liberty limit
  (2.507 ns at slow).

What decided the changes
------------------------

All probes and trials below ran on run 008's databases (commit ``4ea6e59``)
at 4 threads, outside the project's build folders.

Failing paths. Run 008's sign-off endpoints at slow, grouped by start and end:
507 lane paths from the pulse register into the phasor and term multipliers
(worst -1.70 ns), 53 from the peak search's state into the enables of the
rate table's clock gates (worst -2.76 ns), about 60 between the AXI4-Lite
registers on clk_cfg and the search control or the rate table, and a few
dozen more. The worst paths run through weak gates on long wires: an
``o21ai_1`` on 0.186 pF into a clock gate's enable (2.77 ns of slew), an
``a21o_1`` on 0.294 pF, an ``xnor2_1`` on 0.123 pF in a Booth row.

Placement estimates against global routes. The same three paths, timed on run
008's clock-tree database with placement estimates and again after a first
global route (10 congestion iterations), went from +0.064, +0.162 and
+0.534 ns to -1.095, -1.428 and -0.174 ns. The ``o21ai_1`` above drove
0.076 pF on the estimate and 0.133 pF on the global route. On run 008's final
global routes, the route guides of two-pin signal nets longer than 100 um ran
a median of 1.41 times the nets' half-perimeter (90th percentile 2.21), and
all signal nets 1.43 times (6.54 m of routes on 4.58 m of placed
half-perimeter). The guides count whole gcells, so these ratios run a little
high; 1.3 was taken.

Slow slews on the global routes. On run 008's final global routes, at slow,
1,714 pins were over 1.2 ns of slew, 2,737 over 1.0 ns and 4,533 over 0.8 ns,
against the Liberty limit of 2.507 ns. Repair of slew on the global routes is
incremental and quick, while setup repair there made no pass in 6 minutes
(run 008), so the flow's own slew limit makes the route stage's
``repair_design`` size up or buffer these drivers.

Trials from run 008's databases:

.. list-table::
   :header-rows: 1

   * - trial
     - first global route after the clock trees: setup WNS (ns), TNS (ns)
     - register clock arrivals at slow, first global route (ns)
   * - run 008 as it was
     - -2.953, -451
     - ungated mean 3.391, gated mean 3.237
   * - clock tree with 300 um between buffers (from run 008's placement)
     - -3.269, -509
     - ungated mean 2.683, gated mean 2.547
   * - clock tree with ``-balance_levels`` (from run 008's placement)
     - -2.953, -451 (the same tree as without it)
     - as run 008
   * - signal detour factor 1.3 (from run 008's global placement)
     - -2.017, -176
     - ungated mean 3.361, gated mean 3.304

The shorter tree cut the insertion delay by 0.7 ns but not the spread, and was
not adopted. The detour factor was. Taken on through the route stage with the
flow slew limit as well, the last trial's route stage repaired 808 slew
violations on the first global route (751 buffers, 574 cells resized) and
ended at -1.999 ns (TNS -566 ns) on the final global route, with hold at
-0.550 ns at fast; that trial had the old RTL.

Flow figures
------------

Slow setup and fast hold of clk_core, flow estimates (with the detour factor
before global routing), extracted where said:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns), TNS (ns), failing endpoints
     - hold WNS (ns)
     - utilization
   * - floorplan
     - n/a
     - n/a
     - 52.91%
   * - placed (6_dpl)
     - -0.096, -0.2, 3
     - +0.051
     - 57.4%
   * - clock trees (7_cts)
     - -0.374, -0.7, 12
     - +0.060
     - 59.7%
   * - first global route
     - -1.915, -23.8, 147
     - -0.050
     - 59.7%
   * - final global route and antenna repair (8_grt)
     - -0.323, -14.8, 152
     - -0.359
     - 59.8%
   * - routed, extracted (10_eco_before)
     - -0.201, -1.1, 20
     - -0.434
     - 59.8%
   * - after the ECO, extracted (10_eco)
     - -1.852, -339.0, 358
     - +0.041
     - 60.0%

Run 008 read -2.953 ns (TNS -451 ns) at the first global route, -3.314 ns at
the final one and -3.702 ns routed. The first global route overflowed by 318
(722 in run 008); the 30-iteration route after repair left the same 318, all
single tracks in gcells of no capacity at the lower east edge, and detailed
routing ended with no violation after 7 iterations.

The ECO undid the gain. Its repairs on the routed design (slew on the global
routes: 12 buffers in 11 nets, 5 cells resized; 15 hold buffers on the
extracted wires; 62 antenna diodes) rerouted 912 nets, and setup went from
-0.201 to -1.852 ns. The worst path after it runs from the new ``first``
register through a chain of four ``sg13g2_buf_1`` fanout buffers (2.1 ns) into
a term multiplier of lane 1. A trial of the ECO stage on run 009's routed
database with a setup repair by sizing and pin swaps only, at a margin of
0.05 ns, after the hold repair, resized 98 cells in 35 s and ended at
-0.147 ns extracted (2 endpoints), hold +0.055 ns, with no routing violation.
That step went into ``flow/eco.tcl`` at a margin of 0.2 ns (commit
``c431bd2``) and is run 010.

Sign-off
--------

Verdict::

   SIGNOFF FAIL tdp_top (not signed off): 25 passed; failed: record; open:
   antenna, slack, clocks, electrical

- slack: func setup -1.980 ns at slow, 393 of 13,719 endpoints (TNS
  -358.1 ns), worst from ``first`` to ``g_lane[1].u_lane.u_term_mul.re_save[19]``
  through the ECO's ``buf_1`` chain; the flow read -1.852 ns on the same
  database. Hold +0.082 ns. Run 008 read -2.760 ns.
- electrical: the misses are now at the SRAM pins, whose Liberty limits are
  tighter than the cells': 19 ``A_DIN`` pins over 0.595 ns of slew at slow
  (worst 0.631 ns, ``u_pulse_buffer.u_bank_a1``), 4 ``A_DOUT`` pins over
  64 fF at slow (worst 75 fF, ``u_pulse_buffer.u_bank_a2``), 2 at typical, and
  the detector RAM's ``A_CLK`` over its slew limit at typical (0.493 against
  0.476 ns) and fast (0.415 against 0.380 ns). The cells' own pins pass (26
  slew and 83 capacitance misses in run 008).
- antenna: 10 nets over the rule (worst ratio 285 against 200, on a hold
  buffer's input on Metal3); 5 in run 008.
- clocks: 1 of 6,180 clock pins over 150 ps at typical (171 ps,
  ``u_pulse_buffer.data_a[28]``); 12 in run 008.
- record: ``runs/signoff.csv`` holds run 008's figures, and three of them
  moved out of their bands (setup slack, synthesised cells 48,371 against
  52,654, wire length 4.985 m against 5.219 m). This run's figures were not
  recorded.
- drc, lvs, routing, rtl, equiv (12 of 21,862 points on random cycles, as
  before), bench, gatesim, coverage, mutants, power (118.76 mW) and ir pass.

Own checks: check-floorplan, scan-flush, reset-x and current density pass.
clock-report fails: the SRAM clock lead on the register mean is 0.282 to
0.582 ns at slow, against 0.30 to 0.60; register skew is 0.559 ns (0.794 in
run 008).
