Run 014: SIGNOFF PASS
=====================

Run 014 is ``make signoff`` in a fresh clone at commit ``00f28f2`` (8
threads for the clock, routing and ECO stages). Its build folder began with
copies of run 012's stage files from synthesis to detailed placement, whose
content stamps matched, so the run began at the clock stage. Before the
sign-off step the checkout was brought to ``ca90f1a``, which changes only
records and empties ``signoff/pending``; no flow file differs between the
two. Its flow is that of run 013 with the clock stage's lone-register fix
(``8c291da``), so it is the first run of both from the clock trees on.

Stages
------

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), failing endpoints, slow
     - hold WNS (ns), fast
   * - clock trees (7_cts)
     - -0.374, 11
     - +0.060
   * - global route (8_grt)
     - -0.357, 203
     - -0.055
   * - routed, extracted (10_eco_before)
     - -0.316, 24
     - -0.081
   * - after the ECO stage (10_eco)
     - -0.058, 3
     - +0.047
   * - after the pin ECO stage (11_pin_eco, final)
     - +0.083, 0
     - +0.050

The clock stage buffered both lone registers, ``u_pulse_buffer.data_a[28]``
and ``u_pulse_buffer.u_bank_b3.enable_q``. Global routing after the clock
trees overflowed by 318, all single tracks in gcells of no capacity, as in
runs 009 and 012; detailed routing ended with no violation. The ECO stage
found 48 timing and electrical misses and 54 gate pins over the antenna rule
on the routed database, added 354 cells and rerouted 2,748 nets. The pin ECO
stage found no register clock pin over 0.14 ns, took up 143 SRAM inputs and
19 outputs within 30% of their limits and 21 gate pins over the antenna
rule, added 1 hold buffer, resized 35 cells and swapped pins on 23 for setup
(its resizer stopped short of the 0.2 ns margin, RSZ-0062), rerouted 471
nets, then put 10 more diodes in; the flow's antenna check then read none.

Sign-off
--------

Verdict::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

- slack: func setup +0.016 ns at slow (``u_axil_slave.write_req`` to
  ``read_data[28]``), +2.152 ns at typical, +2.863 ns at fast; hold +0.296,
  +0.146 and +0.067 ns at slow, typical and fast (fast: bank a0's write data
  register into its ``A_DIN[59]``); shift mode passes (hold +0.088 ns at
  fast). The flow read +0.083 ns on its own extraction.
- electrical: no pin over its limit; nearest, bank b2 ``A_DIN[45]`` at
  0.5879 ns against 0.5952 at slow, and bank a2 ``A_DOUT[32]`` at 59.48 fF
  against 64.
- antenna: no net over a rule.
- clocks: worst register clock pin 92 ps at typical
  (``u_pulse_buffer.data_b[36]``); port skew 0.166 ns for ``clk_core`` at
  slow.
- drc (862 rules of the kit's deck; density not checked, as sign-off notes),
  lvs, routing, equiv, rtl (12 of 21,862 compare points rest on 20,000
  random cycles, as before), bench, gatesim (24 of 24), coverage (100% of
  lines and branches), mutants (29 of 30, 18 of 20 control), power
  (118.6 mW at typical) and ir (VDD 1.06%, VSS 0.96%, ``runs/014-ir-map.txt``)
  pass. Record passes: every figure lies within 2% of ``runs/signoff.csv``,
  which then held run 011's figures. ``signoff run --only
  bench,size,placement,slack,exceptions,power,routing --record`` on the same
  database afterwards (PARTIAL, the seven checks passing) wrote run 014's
  figures into it.

Own checks, all passing: check-floorplan (52.91% at the start of placement),
clock-report (SRAM lead 0.352 to 0.541 ns on the register mean at slow,
0.102 to 0.241 ns at fast; register skew 0.624 ns at slow and 0.327 ns at
fast), scan-flush (8 chains), reset-x, current density (worst 42.4% of the
LEF limit, a Metal1 rail).

The layout picture ``runs/tdp_top_routed.png`` and ``runs/014-ir-map.txt``
come from this run. ``make views`` then wrote the hand-off views from its
final database, one corner a session, and their check passed: 259 signal
ports in each Liberty view, the LEF and the netlist alike; VDD and VSS each
with 6 shapes on TopMetal1; clock to ``r_valid`` rising 3.837, 2.431 and
1.650 ns at slow, typical and fast.

Margins left
------------

- Setup at slow is +0.016 ns; sign-off read the worst path 0.067 ns worse
  than the flow's own extraction did, and the pin ECO's resizer stopped short
  of its 0.2 ns margin.
- Hold at fast is +0.067 ns.
- The nearest SRAM input slew is 1.2% under its limit, the nearest output
  load 7% under.
- Global routing after the clock trees still reports 318 overflows in gcells
  of no capacity, which detailed routing resolves.
