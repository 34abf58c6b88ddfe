Runs 025 and 026: SRAM clock leads on extracted wires, and pin ECO passes until nothing is open
==============================================================================================

Run 024 left two misses, both after routing: the SRAM clock leads spanned
0.290 to 0.606 ns at slow against the plan's 0.3 to 0.6 ns, and bank b3's
``A_DOUT[46]`` drove 67.99 fF against its 64 fF limit.

Cause of the lead miss
----------------------

A session on run 024's final database (slow corner alone, the clock
report's extraction and constraints) traced each SRAM's clock back to the
root. The clock stage had set every lead to 0.41 to 0.51 ns on placement
estimates; on the extracted routes:

- banks b2 and b3 (0.290 ns): both taps hung on ``delaybuf_3_clk_core``,
  whose output arrived at 2.426 ns; its driver, ``clkbuf_leaf_24_clk_core``
  47 um away, arrived at 2.306 ns.
- plane 1 (0.606 ns): its tap hung on ``clkbuf_2_0_1_clk_core``, an upper
  branch 1,419 um from the plane's clock pin (2.039 ns).
- From a tap's input to the SRAM pin took 0.10 to 0.19 ns on the extracted
  wires, where the clock stage's choice counts 0.12 ns and 0.25 ns per mm
  of wire: 0.47 ns for plane 1's 1.4 mm, against 0.18 ns measured. The
  stage corrects its choice by what it measures, but on placement
  estimates, so the error stays until routing.

Change
------

``flow/pin_eco.tcl`` (commit ``d7ba313``), SRAM CLOCK LEADS ON EXTRACTED
WIRES: each pass reads the leads on its extraction at slow. A lead outside
0.36 to 0.54 ns moves its tap's input to the tree buffer within 200 um of
the tap, clear of macros and with fewer than 8 loads, whose arrival gives
the lead nearest to 0.45 ns; the tap stays, and its delay to the SRAM is
taken as measured. The two nets whose loads change are routed again with
the pass's other changes. The arrival and tree-buffer procedures moved
unchanged from ``flow/clock.tcl`` to ``flow/clock_lib.tcl``.

The same commit repeats the pin ECO pass (``Makefile``) while a pass leaves
anything open in ``11_pin_eco_N.open``: an SRAM pin within its 30% margin, a
register clock pin over 0.14 ns of slew, or a lead outside its window; four
passes at the most, the last one's database being the stage's result. Run
024 had two passes always, and its second left ``A_DOUT[46]`` within the
margin after its own reroute.

Run 025: from run 024's ECO database
------------------------------------

Run 025 is ``make pin-eco`` and then ``make signoff`` in a copy of the
working tree of ``d7ba313`` whose build folder began with run 024's stage
files up to the ECO stage. The clock stage's content stamp was written anew
for the moved procedures, whose clock stage input changed only by that move;
run 026 below rebuilt every stage from a clean checkout and reproduced the
same ``final.odb`` byte for byte.

Pin ECO stage, the flow's own reading (kit Liberty, sign-off's capacitance
scale at each corner):

.. list-table::
   :header-rows: 1

   * - pass
     - at the start
     - changes
     - after the reroute
   * - 1, from ``10_eco``
     - setup -0.283 ns at slow (116 endpoints under the 0.2 ns margin);
       leads 0.290 to 0.623 ns; 159 SRAM inputs and 42 outputs within margin
     - 3 taps moved (plane 1 to ``clkbuf_3_1_0_clk_core``, banks b2 and b3 to
       ``clkbuf_leaf_24_clk_core``), 22 cells downsized, 106 SRAM input
       drivers sized up, 42 SRAM outputs buffered, 4 hold buffers,
       63 antenna diodes
     - setup +0.048 ns, hold +0.046 ns at fast; leads 0.387 to 0.517 ns;
       26 items open
   * - 2, from pass 1
     - 22 SRAM inputs and 4 outputs within margin
     - 10 drivers sized up, 4 outputs buffered, 2 cells downsized, 1 hold
       buffer, 1 antenna diode
     - setup +0.090 ns, hold +0.049 ns; 8 items open
   * - 3, from pass 2
     - 6 SRAM inputs and 2 outputs within margin
     - 3 drivers sized up, 2 outputs buffered, 1 cell downsized
     - setup +0.073 ns, hold +0.049 ns; leads 0.380 to 0.517 ns; nothing
       open, so the stage ended

Sign-off of run 025 read the three passes' result as the stage did: func
setup +0.0727 ns at slow (lane 0's flag ``g_lane[0].u_lane.first`` to
``u_w_mul.re_save[47]``), hold +0.0312 ns at fast (``r_ready`` to
``beat_sent``), and no SRAM pin over a limit. Its verdict was::

   SIGNOFF FAIL tdp_top (not signed off): 29 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults

with these two items failing::

   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the
   pending row tdp_top:electrical:capacitance/func/slow_1p08V_125C: remove the row
   (and the same for shift)

Both rows went from ``signoff/pending`` (commit ``4147f02``). Every own
check of run 025 passed, the clock report included (0.391 to 0.500 ns at
slow).

Run 026: ``make signoff`` from a clean checkout
-----------------------------------------------

Run 026 is ``make signoff`` in a fresh clone at ``d7ba313`` with an empty
build folder. Its ``7_cts.odb``, ``9_route.odb`` and ``10_eco.odb`` are
byte for byte run 024's, and its ``final.odb`` is run 025's (the GDS files
differ in bytes; the GDS writer's time stamp was not checked as the cause).
Its first ``signoff run`` was stopped while it ran, once run 025 showed the
stale pending rows; the clone was brought to ``4147f02``, which changes only
``signoff/pending``, and ``make signoff`` was run again in it: every stage
was up to date, so it ran ``signoff run`` and the own checks on the same
database. Verdict::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - run 026
   * - func setup at slow / typical / fast
     - +0.0727 / +2.351 / +2.955 ns; worst at slow ``g_lane[0].u_lane.first``
       to ``u_phasor_gen.u_w_mul.re_save[47]``
   * - func hold at slow / typical / fast
     - +0.243 / +0.115 / +0.031 ns; worst at fast ``r_ready`` to
       ``beat_sent``
   * - shift mode
     - every slack item met
   * - power at typical, peak window of ``test=sustained``
     - 117.20 mW
   * - static drop VDD / VSS
     - 12.9 mV (1.08%) / 11.2 mV (0.94%) (``runs/026-ir-map.txt``)
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24, 100% of lines and branches, the same three
       survivors (21, 104, 107)
   * - DRC, routing, LVS, antennas, electrical
     - clean, clean, clean, none, every SRAM pin within its limits
   * - record
     - 17 of 17 against run 023's figures

Own checks, all passed (``make signoff`` exited with 0): check-floorplan
(52.86% at the start of placement), clock-report (below), scan-flush (8
chains), reset-x, current density (worst 43.3% of the LEF limit at 1.25
times the peak load, a Metal1 rail) and the strict antenna check (no gate
over any rule).

``make clock-report``, extracted parasitics, ns:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow, mean (min to max)
     - fast, mean (min to max)
   * - ``clk_core`` registers (6,032)
     - 2.820 (2.533 to 3.072)
     - 1.288 (1.152 to 1.486)
   * - ``clk_core`` SRAM clock pins (11)
     - 2.369 (2.320 to 2.429)
     - 1.093 (1.051 to 1.152)
   * - SRAM lead on the register mean
     - 0.391 to 0.500 (window 0.3 to 0.6)
     - 0.135 to 0.237 (above 0)

``signoff run --only bench,size,placement,slack,exceptions,power,routing
--record`` on run 026's final database then wrote its figures into
``runs/signoff.csv``. The layout picture ``runs/tdp_top_routed.png`` is
run 026's GDS (``scripts/layout_picture.py``).

``make views`` then wrote the hand-off views from run 026's database in 4
minutes. Their check passed: the slow, typical and fast Liberty views,
each from a session with one corner, give ``clk_core`` to ``r_valid``
rising 4.248, 2.673 and 1.795 ns, and the LEF (1,479.84 x 3,039.12 um)
has the netlist's 259 signal ports and VDD and VSS on TopMetal1. ``make
views-selftest`` passed.

CI (``.ci/run`` on a clean checkout at ``4147f02``, empty ``HOME``) passed
its 7 steps in 15 minutes.

``make signoff`` ran once more in the same clone at ``77fa708``, whose
changes after ``4147f02`` are this record, the README, the integration notes,
the design review and ``runs/signoff.csv`` with run 026's figures: every
stage was up to date, and it ended in ``SIGNOFF PASS tdp_top: 30 passed``
with the record check at 17 of 17 against those figures, and every own
check passed (exit 0).

Open points
-----------

- Margins are small: +0.073 ns of setup at slow and +0.031 ns of hold at
  fast. The chip's own derates are not covered (``doc/integration.rst``).
- The pin ECO stage stops after four passes whatever is left open; run 026
  needed three. A fourth pass that left an SRAM pin over a limit would be
  seen only by sign-off.
- The lead step estimates a moved tap's lead from the measured delay of
  the tap and its wire; the next pass measures it, and moves it again if it
  strays. Its reading at slow uses the extraction on sign-off's
  capacitance scale, the clock report the nominal one: at the end of the
  last pass the stage read 0.380 to 0.517 ns, and the clock report 0.391
  to 0.500 ns on the final database.
- The clock stage still sets the leads on placement estimates with its
  0.25 ns per mm wire figure, which the extracted wires do not bear out; it
  was not changed.
- The netlist check rests 12 of 21,877 compare points on 20,000 random
  cycles, as before.
