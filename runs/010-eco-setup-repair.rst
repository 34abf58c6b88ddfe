Run 010: setup repair by sizing in the ECO stage
================================================

Run 010 is commit ``c431bd2``, which adds to the ECO stage a setup repair by
sizing up and pin swaps on the extracted parasitics, after the hold repair
(``flow/eco.tcl``). Every other flow file is as in run 009 (``e5ab743``). It
ran in a fresh clone whose build folder held copies of run 009's stage files
from synthesis to the routed database; the content stamps of those stages
matched, so ``make`` started at the extraction of the routed database and ran
the ECO, the final database and the GDS at 8 threads. Sign-off then ran as
``signoff run signoff/tdp_top.toml -D build=build/tdp_top -j 12 --record``
followed by the own checks of ``make signoff``, the same steps as that target
with ``--record`` added; ``runs/signoff.csv`` holds this run's figures.

Why
---

Run 009's ECO stage took the extracted setup slack from -0.201 ns (20
endpoints) to -1.852 ns (358 endpoints): its slew repair on the routed
design's global routes put a chain of ``sg13g2_buf_1`` fanout buffers on the
lanes' pulse-0 flag. A trial of the stage on run 009's routed database with a
sizing-only setup repair at a margin of 0.05 ns ended at -0.147 ns
(2 endpoints). The resizer read about 0.15 ns more slack than the extraction
after the reroute gave, since rerouted nets lose their extracted wires, so the
stage takes a margin of 0.2 ns.

ECO stage
---------

The routed database had 87 timing and electrical misses and 62 gate pins over
the antenna rule. The stage's slew repair on the global routes resized 5 cells
and put 12 buffers on 11 nets; hold repair added 15 buffers; setup repair
found 262 endpoints under the 0.2 ns margin and resized 221 cells up and
swapped pins on 42, without reaching the margin everywhere (RSZ-0062); 62
antenna diodes went in. 1,217 nets were routed again, and detailed routing
ended with no violation after 6 iterations.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), TNS (ns), failing endpoints, slow
     - hold WNS (ns), fast
   * - routed, extracted (run 009's, 10_eco_before)
     - -0.201, -1.1, 20
     - -0.434
   * - run 009 after its ECO
     - -1.852, -339.0, 358
     - +0.041
   * - run 010 after its ECO (10_eco)
     - -0.010, -0.010, 1
     - +0.055

Sign-off
--------

Verdict::

   SIGNOFF OPEN tdp_top (not signed off): 25 passed; open: antenna, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is on the pending list; the rows there still described
run 008 during this run and were brought to run 010's figures afterwards.
Record is not applicable in a ``--record`` run: it wrote this run's figures
into ``runs/signoff.csv``.

- slack: func setup -0.095 ns at slow on 3 of 13,719 endpoints (TNS
  -0.140 ns); the flow read -0.010 ns on 1 endpoint. Typical +2.023 ns, fast
  +2.785 ns; hold +0.081 ns at fast (the pulse buffer's data into an SRAM);
  shift mode passes. The worst path::

     g_lane[0].u_lane.sample[27]$_DFFE_PP_/CLK                          3.214
     g_lane[0].u_lane.sample[27]$_DFFE_PP_/Q (sdfrbp_1)   78 fF  0.660  3.874
     fanout55586/X (buf_1)                                83 fF  0.615  4.488
     place52419/X (buf_2)                                 85 fF  0.481  4.969
     place52418/X (buf_8)                                 64 fF  0.253  5.222
     fanout57935/X (buf_1)                               169 fF  0.849  6.072
     place52417/X (buf_1)                                 44 fF  0.603  6.675
     place52416/X (buf_1)                                 40 fF  0.379  7.054
     ... Booth row and carry-save tree, 14 cells               ...
     g_lane[1].u_lane.u_term_mul.im_save[15]$_DFF_P_/D                 10.773
     data required time                                                10.677
     slack (VIOLATED)                                                  -0.095

  The sample word's fanout tree into both lanes' term multipliers still has
  ``buf_1`` stages on 40 to 170 fF, which the sizing step left alone.
- electrical: the cells' pins pass; the misses are SRAM pins against their
  own Liberty limits, in both modes: 17 ``A_DIN`` pins over 0.595 ns of slew
  at slow (worst 0.623 ns, ``u_pulse_buffer.u_bank_a1``), 4 ``A_DOUT`` pins over
  64 fF at slow and 1 at typical (worst 71.8 fF, ``u_pulse_buffer.u_bank_a3``),
  and the detector RAM's ``A_CLK`` over its slew limit at typical (0.497
  against 0.476 ns) and fast (0.418 against 0.380 ns).
- antenna: 14 nets over the rule (worst ratio 531 against 200, on Metal4 into
  ``u_pulse_buffer.u_bank_a1.data_q[1]``); 10 in run 009, 5 in run 008.
- clocks: 1 of 6,180 clock pins over 150 ps at typical (171 ps,
  ``u_pulse_buffer.data_a[28]``).
- drc, lvs, routing, rtl, equiv (12 of 21,862 points on random cycles, as
  before), bench, gatesim (24 of 24), coverage (100% of lines and branches),
  mutants (29 of 30, 18 of 20 control), power (118.8 mW) and ir (VDD 1.06%,
  VSS 0.96%, ``runs/010-ir-map.txt``) pass.

Own checks: check-floorplan passes (52.91% at the start of placement),
scan-flush passes on all 8 chains, reset-x passes, current density passes.
clock-report fails by 1 ps: the SRAM clock lead on the register mean is 0.299
to 0.581 ns at slow, against 0.30 to 0.60 (register skew 0.552 ns).

The layout picture ``runs/tdp_top_routed.png`` and ``runs/010-ir-map.txt``
come from this run. ``make views`` wrote the hand-off views from its final
database afterwards, one corner a session, and their check passed (clock to
``r_valid`` rising 3.836, 2.433 and 1.651 ns at slow, typical and fast).

What run 010 leaves open
------------------------

- Setup at slow by 0.095 ns on 3 endpoints: the ``buf_1`` fanout buffers of
  the sample word. Sizing them up, or keeping the ECO's slew repair from
  building ``buf_1`` fanout trees, is the next step; not tried.
- SRAM pin limits: the ECO's slew and capacitance repair runs on global-route
  estimates, which read the SRAM data inputs and outputs under their limits.
  A repair against the extracted wires, or larger margins at those pins, is
  not tried.
- The detector RAM's clock pin slew and the SRAM clock lead (1 ps short) come
  from the clock tap that feeds that RAM.
- Antennas: the flow's checker and the sign-off checker disagree on 14 nets.
