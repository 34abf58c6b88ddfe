Run 027: spare cells, decap and SRAM clock leads set by the clock stage
======================================================================

Run 026 signed off without spare cells or decap, and its SRAM clock leads
were right only after the pin ECO had moved three taps. Run 027 adds both to
the frozen outline, moves the lead setting back into the clock stage, checks
the lane counts, and closes again. It is ``make signoff`` in a clean clone
with an empty build folder, started at ``563a481`` and brought forward as the
ECO and final stages failed (below); each rerun began at the stage whose
inputs had changed, and the sign-off and own checks ran at ``afdfc18``.

Spare cells
-----------

The placement stage adds 34 groups of 13 spare cells right after global
placement and scan stitching (doc/plan.rst, Spare cells): 30 on a grid of 3 by
10 over the logic strip and 4 at the pair channel mouths. Each spare has a
``sg13g2_tielo`` of its own. In a trial on run 026's global placement the
flops' clocks were tied low too, and ``signoff run --early`` on that placed
database failed ``constrained``::

   fail clock/func: 34 register clock pins have no clock: spare_00_flop_12/CLK, ...
   fail registers: 34 registers are clocked in no mode: spare_03_flop_12/CLK, ...

The spare flops are therefore sinks of the ``clk_core`` tree, with data and
reset tied low; the early run then passed ``constrained`` (19 of 19), and
``signoff run --only equiv,structure,crossings`` on that placed database
passed all three. ``global_connect`` also skipped the ``dont_touch`` spares
(ODB-0383), so the stage joins their supply pins itself.

``make check-floorplan`` counts the spares by name (``spare cells: 442 in 34
groups, 442 ties, 9253 um2``) and the scan trace counts the spare flops
(``spare flops on no chain: 34``); each check's self-test now includes a case
that only the spare check catches (a spare before placement, a plain flop
that is no spare).

Decap
-----

The route stage places the decap before detailed routing (doc/plan.rst,
Decoupling capacitance: 2.1 nF from the clock network's 0.253 nC per cycle
at 10% droop). From ``9_route.log``:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - capacitance
   * - ``insert_decap`` at the deepest VDD drop of the flow's own analysis
     - 58,958
     - 1.930 nF
   * - beside the clock tree buffers
     - 287 decap_8
     - 0.010 nF
   * - within 40 um of an SRAM
     - 4,016 decap_8, 261 decap_4
     - 0.147 nF
   * - after the route stage
     - 
     - 2.087 nF
   * - after the ECO stage
     - 
     - 2.047 nF
   * - in the final layout, after three pin ECO passes
     - 52,095 decap_8, 9,095 decap_4
     - 2.012 nF

The ECO rounds take out the decap within 4 um and a row of each new or
resized cell, 0.075 nF in all, so the final layout holds 96% of the planned
2.1 nF. Its leakage is 44.8 uW at the typical corner (Liberty), inside the
118.1 mW of sign-off's power.

Five faults met on the way to the final database, each fixed where it arose:

- ``insert_decap`` refuses to run once any spacer cell is placed (DPL-0054),
  and ``filler_placement`` places fill over decap (15,892 overlaps in a trial
  on run 026's global-route database), since both take decap for fill. The
  decap goes in first, and all other decap and fill are placed from the
  project's record of free sites (``flow/sites_lib.tcl``).
- In the ECO stage the placer found no site for 54 of the 332 new and resized
  cells among the decap (DPL-0036). Fill and decap within 4 um and a row of
  each such cell are now cleared first, and a cell that repair put on a
  macro goes to the nearest place that no cell takes (two wire buffers on the
  SRAM column; 43 wire buffers and diodes in the ECO stage that passed, by
  11 to 87 um).
- Fill placed inside the ECO round stopped the detailed router (DRT-0106 on a
  new fill cell), and placed after the reroute it had not ended in 15 minutes,
  every sample of the process in odb's ``dbHashTable::hasMember``. The ECO
  rounds now leave the freed sites empty for the final stage.
- In the pin ECO, hold repair legalizes the whole design; with fill in place
  it took in 192,771 cells and the incremental global route stopped on
  congestion (GRT-0232). The pin ECO rounds remove the fill and lock the decap
  first.
- The final stage's fill then stopped the same way on the pin ECO's database,
  after 58,113 cells, with the process's memory constant, so a name lookup
  looped. The same fill from a DEF of that database took 4 s: the final stage
  now reads the pin ECO's result from DEF, sets the grid stage's supply
  connection rules and the spares' ``dont_touch`` again (DEF carries
  neither), and checks every supply pin. Its first sign-off, before the rules
  were set again, failed ``grid`` on 117,800 fill supply pins. The odb
  fault was not reduced to a test case.

Removing the unused fill-removal procedure from ``flow/sites_lib.tcl`` changed
an input of the route stage's content stamp after that stage had run. The
stage never called the procedure, so its stamp was written anew for the new
content instead of routing again; every stage after it ran on the new
commits.

SRAM clock leads
----------------

The clock stage now takes the delay from a tap's input to its SRAM pin as
0.10 ns and 0.05 ns per mm (extraction of runs 025 and 026), judges each lead
at the tap's input plus that delay, aims at 0.46 ns within 0.04 ns, and takes
only tree buffers whose feed runs clear of macros. The stage's leads beside
the placement estimate it used to judge by, and beside the extracted lead at
the start of the pin ECO (slow corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap source, wire
     - clock stage
     - placement estimate
     - extracted
   * - detector
     - ``clkbuf_4_6_1_clk_core_regs``, 686 um
     - 0.448
     - 0.414
     - 0.444
   * - plane0
     - ``clkbuf_4_13_1_clk_core_regs``, 417 um
     - 0.438
     - 0.418
     - 0.440
   * - plane1
     - ``clkbuf_4_13_1_clk_core_regs``, 694 um
     - 0.425
     - 0.386
     - 0.425
   * - bank_a0
     - ``clkbuf_4_5_1_clk_core_regs``, 983 um
     - 0.428
     - 0.361
     - 0.439
   * - bank_a1
     - ``clkbuf_4_5_1_clk_core_regs``, 826 um
     - 0.436
     - 0.385
     - 0.445
   * - bank_a2
     - ``delaybuf_44_clk_core``, 91 um
     - 0.444
     - 0.444
     - 0.449
   * - bank_a3
     - ``delaybuf_44_clk_core``, 96 um
     - 0.443
     - 0.444
     - 0.449
   * - bank_b0
     - ``delaybuf_0_clk_core``, 97 um
     - 0.452
     - 0.452
     - 0.452
   * - bank_b1
     - ``delaybuf_0_clk_core``, 92 um
     - 0.453
     - 0.453
     - 0.451
   * - bank_b2
     - ``clkbuf_3_6_0_clk_core``, 1330 um
     - 0.491
     - 0.384
     - 0.483
   * - bank_b3
     - ``clkbuf_4_10_1_clk_core_regs``, 1039 um
     - 0.420
     - 0.352
     - 0.410


The largest difference between the stage and extraction is 0.011 ns, and the
pin ECO moved no tap (run 026: three). ``make clock-report`` on the final
database::

   clk_core registers  6066   2.574   2.861   3.162   0.588
   clk_core SRAMs        11   2.386   2.420   2.449   0.063
   SRAM lead on the clk_core register mean: 0.412 to 0.475 ns (limit 0.30 to 0.60)

and 0.168 to 0.222 ns at fast. The 6,066 registers include the 34 spare
flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (``4147f02``)
     - run 027 (``afdfc18``)
   * - placed cells, spacers aside (sign-off)
     - 74,065
     - 75,042
   * - cell area, spacers aside; utilization (sign-off)
     - 1,175,109 um2; 59.09%
     - 1,186,139 um2; 59.35%
   * - spare cells; decap
     - none; none
     - 442 and their 442 ties; 2.012 nF
   * - power at typical, peak window
     - 117.20 mW
     - 118.12 mW (clock 36.89, leakage 0.066)
   * - static drop VDD, VSS
     - 1.08%, 0.94%
     - 1.17%, 0.90%
   * - current density at 1.25 times the load
     - 43.3%
     - 47.3% (a VSS Metal1 rail at the a2 and a3 channel mouth)
   * - func setup at slow, typical, fast
     - +0.073, +2.351, +2.955 ns
     - +0.063, +2.048, +2.845 ns
   * - hold at fast
     - +0.031 ns
     - +0.050 ns
   * - pin ECO passes, items open after each
     - 3: 26, 8, 0
     - 3: 28, 4, 0
   * - SRAM clock taps moved by the pin ECO
     - 3
     - 0
   * - SRAM clock lead at slow, final
     - 0.391 to 0.500 ns
     - 0.412 to 0.475 ns

Setup at slow lost 9 ps against run 026 on the same path, lane 0's pulse-0
flag ``g_lane[0].u_lane.first`` to ``u_w_mul.re_save[47]`` of its phasor
loop (+0.0633 ns). The pin ECO's own reading of its last pass was +0.063 ns
as well: the pass repairs setup to a margin of 0.2 ns by sizing and pin
swaps only, and found nothing more on that path. The placement of the lane
moved with the spare cells, and the 9 ps were not traced further in this
run. Hold at fast gained 19 ps. The VDD drop rose by 0.09 points; its worst
node is again in the b0 and b1 pair channel (``runs/027-ir-map.txt``), and
the rise was not traced either.

Sign-off
--------

Verdict of ``make signoff`` at ``afdfc18`` (from ``build/signoff/tdp_top``)::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The locked outline goal passed (``die_area_um2`` 4,497,411), and the record
check passed 17 of 17 against run 026's figures in ``runs/signoff.csv``,
which was not written again. Bench 16 of 16, gatesim 24 of 24, mutants 29
of 30 and 18 of 20 in control logic, coverage 100% of lines and branches.
The netlist check against the RTL again rests 12 of 21,877 compare points on
random cycles. Own checks: floorplan check at the start of placement, after global and after
detailed placement (utilization 52.86% at the start; 442 spare cells in 34
groups with 442 ties), clock report, scan flush (8 chains of 861 or 862
``clk_core`` flops and 156 ``clk_cfg`` flops; 34 spare flops on no chain),
four-state reset, current density (47.3% worst at 1.25 times the load) and
the strict antenna deck (no gate over any rule): all passed, ``make
signoff`` exit 0 after 51 minutes.

Not checked
-----------

- The decap's effect on dynamic drop was not simulated; sign-off's drop is
  static.
- The spare cells were not used in an ECO here; the integration notes say how
  one would use them.
