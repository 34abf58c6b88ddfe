Run 012: SRAM clock taps clear of macros, lone clock registers buffered, pin ECO on extracted wires
==================================================================================================

Run 012 is ``make signoff`` from a clean checkout at commit ``e36e554`` (8
threads for the clock, routing and ECO stages), begun with an empty build
folder. It was stopped twice after the ECO stage and continued in the same
checkout and build after a pull, each time from the stage that the new commit
changed (the stamps follow content): at ``79190c5``, which adds timing repair
to the pin ECO stage, and at ``747eb33``, which drops a congestion report file
from the ECO reroute (``global_route -end_incremental`` had written it under a
garbled name in the working folder). The ECO stage ran again at ``747eb33``
and gave the same result to the last digit. A clean run at ``747eb33`` would
therefore build the same stages. Against run 011 it changes four things, each
from a miss that run 011's sign-off listed or that this run showed:

- The clock stage takes an SRAM's clock tap only from tree buffers with an
  L-shaped path to the clock pin that crosses no macro. Run 011's detector
  RAM tap stood 380 um below the RAM's north-facing clock pin, across
  bank a3, and its routed wire ran about 1,500 um round the west end of the
  SRAM column (0.31 pF; 0.511 ns of slew at typical against the pin's limit
  of 0.476 ns; the RAM's lead fell to 0.289 ns).
- The clock stage gives a register that hangs straight on a branch net, more
  than 300 um from the net's driver, an ``sg13g2_buf_4`` of its own beside
  it. Run 011's ``u_pulse_buffer.data_a[28]`` sat 950 um from its driver,
  whose place legalization had moved off a macro, and its clock pin saw
  176 ps of slew at typical.
- A new stage, ``11_pin_eco`` (``flow/pin_eco.tcl``), reads an extraction of
  the ECO stage's database made in a session of its own. It sizes up the
  driver of every SRAM input within 20% of its slew limit, buffers every SRAM
  output within 20% of its capacitance limit at the pin, puts a diode at
  every gate pin over an antenna rule, and repeats diodes and reroutes up to
  three times. The 20% covers the flow's reading of slew against sign-off's:
  on run 011's final database the flow read 0.569 ns at bank a1's
  ``A_DIN[35]`` where sign-off read 0.632 ns from the same extraction.
- The pin ECO stage repairs hold (margin 0.05 ns) and then setup by sizing up
  and pin swaps (margin 0.1 ns) on those extracted wires, before its
  reroute. This came from the run itself: the routed database read -0.005 ns
  of setup, and the ECO stage's slew repair on global routes built a fanout
  tree on the lanes' pulse-0 flag whose ``sg13g2_buf_2`` routed to 0.24 pF,
  so that setup after the ECO stage was -0.414 ns on 116 endpoints where its
  resizer had read -0.048 ns (the nets that a repair creates have no
  extracted wire there).

A clean run at ``9bf67e5`` was started first and stopped during detailed
routing, when these changes were ready; it has no result.

Trials before the run
---------------------

Each trial ran at 4 threads on run 011's stage files; their figures are not
comparable to an 8-thread run's in the last digits.

- Clock stage on run 011's placement, with the tap rule: 866 to 891 of the
  975 tree buffers reach each SRAM's clock pin clear of macros; the leads
  settled at 0.41 to 0.51 ns in three rounds (run 011: six rounds, one lead
  at 0.327 ns outside the stage's 0.39 to 0.51 ns window). The detector
  RAM's tap moved from (1085, 907) to (364, 1364), on the RAM's own side of
  the column; bank a3's from 650 um away to 85 um. With the lone-register
  rule as well, two registers got a buffer (``u_pulse_buffer.data_a[28]`` and
  ``u_pulse_buffer.u_bank_b3.enable_q``), and setup after the stage stayed
  at -0.374 ns.
- Pin ECO on run 011's ECO database: 86 SRAM inputs came within 20% of their
  slew limit; 49 drivers were sized up (``sg13g2_buf_2`` to ``sg13g2_buf_4``;
  the others share a driver, and the two clock taps, already
  ``sg13g2_buf_16``, were left and reported); 8 SRAM outputs got a buffer; 12
  diodes went in, then 4 more after the reroute, and the flow's antenna check
  read none after that. Detailed routing ended with no violation; setup
  stayed at +0.116 ns and hold at +0.011 ns. ``signoff run --only
  antenna,electrical,clocks`` on the final database made from it: antenna
  passed (its pending row had nothing left to cover), electrical failed only
  on the detector RAM's ``A_CLK`` (its tap was not moved in that trial), and
  clocks on the same register pin as run 011.

Stages
------

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), failing endpoints, slow
     - hold WNS (ns), fast
   * - placed (6_dpl), estimates
     - -0.096, 3
     - +0.051
   * - clock trees (7_cts)
     - -0.374, 11
     - +0.060
   * - global route (8_grt)
     - -0.345, 100
     - -0.033
   * - routed, extracted (10_eco_before)
     - -0.005, 1
     - -0.047
   * - after the ECO stage (10_eco)
     - -0.414, 116
     - -0.024
   * - after the pin ECO stage (11_pin_eco)
     - +0.019, 0
     - +0.050

The clock stage's SRAM leads settled in three rounds; the lone-register rule
buffered ``u_pulse_buffer.u_bank_b3.enable_q`` but not
``u_pulse_buffer.data_a[28]``: the stage escaped the brackets of a name that
the database already gives escaped, ``get_pins`` found nothing, and
``insert_buffer`` with no load pin did nothing without an error. Global
routing after the clock trees overflowed by 318, all single tracks in gcells
of no capacity, as in run 009; detailed routing ended with no violation.
The ECO stage found 17 timing and electrical misses and 46 gate pins over the
antenna rule on the routed database, added 356 cells and rerouted 1,032
nets; the flow's antenna check then read 11 nets. The pin ECO stage took up
93 SRAM inputs within 20% of their slew limit (52 drivers sized up) and 6
outputs within 20% of the capacitance limit, added 12 hold buffers, resized
6 cells and swapped pins on 6 for setup (its resizer stopped at +0.070 ns
against the 0.1 ns margin), put in 11 diodes and then 5 more after the
reroute, and the flow's antenna check then read none. After it, 4 SRAM
inputs of bank b2 still lay within the 20% margin.

Sign-off
--------

Verdict::

   SIGNOFF FAIL tdp_top (not signed off): 26 passed; failed: antenna, slack;
   open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

- antenna: no net breaks a rule; the check fails only on its pending row from
  run 011, which has nothing left to cover. The row is removed.
- slack: func setup -0.038 ns at slow on 2 of 13,719 endpoints (``first`` to
  ``g_lane[1].u_lane.u_term_mul.re_save[14]``), where the pin ECO stage read
  +0.019 ns; +1.992 ns at typical and +2.762 ns at fast. Hold +0.292,
  +0.143 and +0.066 ns at slow, typical and fast. Shift mode passes.
- electrical: 2 SRAM data inputs of bank b2 over their slew limit at slow
  (``A_DIN[46]`` 0.6035 ns and ``A_DIN[14]`` 0.598 ns against 0.5952; one
  net drives both), in both modes. No SRAM output over its capacitance limit,
  and no SRAM clock pin over its slew limit (run 011: 10 data inputs, 1
  output and the detector RAM's clock).
- clocks: 1 of 6,180 register clock pins over 150 ps at typical (178 ps,
  ``u_pulse_buffer.data_a[28]``), the register that the lone-register rule
  missed; port skew 0.106 ns at slow.
- record passes (every figure within 2% of ``runs/signoff.csv``); drc, lvs,
  routing, rtl, equiv (12 of 21,862 points on random cycles, as before),
  bench, gatesim (24 of 24), coverage (100% of lines and branches), mutants
  (29 of 30, 18 of 20 control), power (118.7 mW) and ir (VDD 1.05%, VSS
  0.96%) pass.

Own checks, all passing: check-floorplan (52.91% at the start of
placement), clock-report (SRAM lead 0.367 to 0.568 ns on the register mean at
slow, against 0.30 to 0.60; register skew 0.611 ns; run 011 failed at
0.289 ns), scan-flush (8 chains), reset-x, current density (worst 37.9% of
the LEF limit, a VSS Metal1 rail).

What run 012 leaves open
------------------------

- Setup at slow, 0.038 ns on 2 endpoints: the pin ECO's setup margin of
  0.1 ns was short of the 0.057 ns by which sign-off read this path worse.
- Two SRAM data inputs over their slew limit, on a net that the flow read
  under the 20% margin.
- The lone register's clock pin (a name-escaping bug in the clock stage).

The pin ECO stage was then widened (commit ``840f99c``: SRAM pins within
30%, setup margin 0.2 ns, a buffer at any register clock pin over 0.14 ns of
slew at slow) and run again on this run's ECO database as run 013; the clock
stage's name bug is mended in ``8c291da``, which no full run has used yet.
