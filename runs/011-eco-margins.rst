Run 011: ECO repair at 25% margins, without sg13g2_buf_1
========================================================

Run 011 is commit ``6b3ffeb``. Against run 010 it changes only the ECO
stage's slew and capacitance repair on the global routes of the routed
design: margins of 25% in place of 10%, and ``sg13g2_buf_1`` kept out of it.
Both come from run 010's sign-off: 17 SRAM data inputs over their slew limit
and 4 SRAM data outputs over their capacitance limit, which the stage's
global-route estimates read within 10% of the limits, and a worst setup path
through ``sg13g2_buf_1`` fanout buffers that this repair had built (0.6 to
0.85 ns a stage on 40 to 170 fF). The change was not tried in a trial first;
this run judges it.

Like run 010, it ran in a fresh clone whose build folder held copies of run
009's stage files from synthesis to the routed database (content stamps
matched, so ``make gds`` started at the extraction of the routed database;
8 threads), then ``signoff run signoff/tdp_top.toml -D build=build/tdp_top
-j 12 --record`` and the own checks of ``make signoff``.

ECO stage
---------

The routed database had 87 timing and electrical misses and 62 gate pins over
the antenna rule, as in run 010. The slew and capacitance repair found 106
slew, 5 fanout and 31 capacitance violations at the wider margins, resized 49
cells and put 87 buffers on 96 nets (run 010: 5 cells, 12 buffers on 11
nets); hold repair added 15 buffers; setup repair found 211 endpoints under
its 0.2 ns margin and resized 231 cells and swapped pins on 48, without
reaching the margin everywhere (RSZ-0062); 62 antenna diodes went in. 2,408
nets were routed again (1,217 in run 010), and detailed routing ended with no
violation after 7 iterations. The flow's antenna checker then read 11 nets
over the rule.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), failing endpoints, slow
     - hold WNS (ns), fast
   * - routed, extracted (run 009's, 10_eco_before)
     - -0.201, 20
     - -0.434
   * - run 010 after its ECO
     - -0.010, 1
     - +0.055
   * - run 011 after its ECO (10_eco)
     - +0.116, 0
     - +0.010

Sign-off
--------

Verdict::

   SIGNOFF FAIL tdp_top (not signed off): 25 passed; failed: slack; open:
   antenna, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Slack failed only on its pending row from run 010, which had nothing left to
cover ("nothing fails under the pending row tdp_top:slack: remove the row"):
every timing item passes. The row is removed, and the other rows carry this
run's figures. A run of ``signoff run --only antenna,electrical,slack,clocks``
on the same database with the new rows then gave PARTIAL with antenna,
electrical and clocks open and slack passing (30 of 30 items). Record is not
applicable in a ``--record`` run: it wrote this run's figures into
``runs/signoff.csv``.

- slack: every item passes. Func setup +0.041 ns at slow (worst
  ``u_axil_slave.write_req`` to ``read_data[23]``), +2.064 ns at typical,
  +2.808 ns at fast; hold +0.315, +0.148 and +0.062 ns at slow, typical and
  fast (the fast one from the ingest's write data into a pulse-buffer bank);
  shift mode passes. Run 010 read -0.095 ns on 3 endpoints.
- electrical: the cells' pins pass; SRAM pins against their own Liberty
  limits, in both modes: 10 ``A_DIN`` pins over 0.595 ns of slew at slow
  (17 in run 010; the worst, ``u_pulse_buffer.u_bank_a1`` ``A_DIN[35]``, rose from
  0.623 to 0.632 ns), 1 ``A_DOUT`` pin over 64 fF at slow (67.5 fF,
  ``u_pulse_buffer.u_bank_b1``; 4 in run 010) and none at typical, and the
  detector RAM's ``A_CLK`` over its slew limit at typical (0.511 against
  0.476 ns) and fast (0.431 against 0.380 ns).
- antenna: 11 nets over the rule (worst ratio 746 against 200, on Metal4
  into ``u_pulse_buffer.u_bank_b0.data_q[26]``); 14 in run 010.
- clocks: 1 of 6,180 clock pins over 150 ps at typical (176 ps,
  ``u_pulse_buffer.data_a[28]``); port skew passes (0.114 ns at slow).
- drc, lvs, routing, rtl, equiv (12 of 21,862 points on random cycles, as
  before), bench, gatesim (24 of 24), coverage (100% of lines and branches),
  mutants (29 of 30, 18 of 20 control), power (118.8 mW) and ir (VDD 1.06%,
  VSS 0.96%, ``runs/011-ir-map.txt``) pass.

Own checks: check-floorplan passes (52.91% at the start of placement),
scan-flush passes on all 8 chains, reset-x passes, current density passes
(worst 41.1% of the LEF limit, a Metal1 rail). clock-report fails: the SRAM
clock lead on the register mean is 0.289 to 0.583 ns at slow, against 0.30 to
0.60 (register skew 0.555 ns).

The layout picture ``runs/tdp_top_routed.png`` and ``runs/011-ir-map.txt``
come from this run. ``make views`` wrote the hand-off views from its final
database afterwards, one corner a session, and their check passed (clock to
``r_valid`` rising 3.826, 2.427 and 1.647 ns at slow, typical and fast).

What run 011 leaves open
------------------------

- SRAM pin limits: 10 data inputs of the pulse buffer's bank a1 over their
  slew limit, one data output of bank b1 over its capacitance limit. The
  wider margins on global-route estimates cut the count but not the worst
  pin; a repair against the extracted wires at those pins is not tried.
- The detector RAM's clock pin slew and the SRAM clock lead (11 ps short of
  0.30 ns) come from the clock tap that feeds that RAM; not tried.
- Antennas: the flow's checker and the sign-off checker disagree on 11 nets.
- One register clock pin over 150 ps of slew at typical.
- Hold at fast is +0.062 ns, with the ECO's hold margin of 0.06 ns.
