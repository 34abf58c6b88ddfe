Run 019: two-pass pin ECO with antenna margin
=============================================

Run 019 is ``make signoff`` in a fresh clone at commit ``41b17d9``, whose
build folder began with run 018's stage files from synthesis to the ECO
stage (``10_eco``), content stamps included. Those are run 016's from a clean
checkout up to the routed database, and run 017's ECO stage, which came out
byte for byte run 016's. The run began at the pin ECO stage. Its first
sign-off read no netlist (every netlist reader stopped on the diode names
``11_pin_eco_1_antenna_diode_*``, which begin with a digit); it was stopped,
the checkout was brought to ``753d92b``, whose final stage renames such
instances and nets, and ``make signoff`` ran again from the final stage. No
other flow file differs between the two commits.

Pin ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - pass
     - found
     - did
     - setup WNS (ns), slow; hold WNS (ns), fast, after
   * - 1, from ``10_eco`` (setup -0.138 ns on 2 endpoints)
     - 133 SRAM inputs within 30% of the slew limit, 18 outputs within 30%
       of the capacitance limit, 60 gate pins within 10% of an antenna limit
       or over it (9 over)
     - sized up drivers, buffered outputs, 33 cells resized and 8 pin swaps
       for setup (its resizer stopped short of the 0.2 ns margin, RSZ-0062),
       60 diodes, 503 nets rerouted; round 1: 6 more diodes; round 2: none
     - +0.091; +0.053. Its own check after the reroute: 9 SRAM inputs and
       4 outputs within the margins again.
   * - 2, from pass 1's database and extraction
     - 9 SRAM inputs, among them bank a1 ``A_DIN[19]`` and ``A_DIN[51]``,
       4 outputs, no antenna pin
     - sized up and buffered, 6 cells resized and 7 pin swaps for setup,
       26 nets rerouted; round 1: nothing left
     - +0.112; +0.053. No SRAM pin within the margins, no antenna pin
       within 10%.

The final stage renamed the 66 antenna diodes of pass 1, whose names began
with a digit.

Sign-off
--------

Verdict::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

- slack: func setup +0.046 ns at slow (``u_axil_slave.write_req`` to
  ``read_data[22]``), +2.142 ns at typical, +2.862 ns at fast; hold +0.299,
  +0.170 and +0.085 ns at slow, typical and fast (fast: ``u_ingest.data_q[30]``
  to ``u_ingest.write_a_data[30]``); shift mode passes. The flow read
  +0.112 ns on its own extraction.
- electrical: no pin over its limit; nearest, bank b3 ``A_DIN[19]`` at
  0.500 ns against 0.5952 at slow, and bank a3 ``A_DOUT[35]`` at 54.67 fF
  against 64.
- antenna: no net over a rule. clocks: worst register clock pin 77.6 ps at
  typical (``u_pulse_buffer.data_b[204]``); port skew 0.127 ns for
  ``clk_core`` at slow.
- drc (862 rules of the kit's deck; density not checked, as sign-off notes),
  lvs, routing, equiv, rtl (12 of 21,862 compare points rest on 20,000
  random cycles, as before), bench, gatesim (24 of 24), coverage (100% of
  lines and branches), mutants (29 of 30, 18 of 20 control), power
  (118.9 mW at typical) and ir (VDD 1.06%, VSS 0.97%,
  ``runs/019-ir-map.txt``) pass. Record passes against ``runs/signoff.csv``
  (run 014's figures).

Own checks, all passing (``make signoff`` exited with 0 after 58 minutes
from the final stage): check-floorplan, clock-report (SRAM lead 0.391 to
0.552 ns at slow and 0.129 to 0.247 ns at fast, on the register mean;
register skew 0.569 ns at slow and 0.304 ns at fast), scan-flush (8
chains), reset-x, current density (worst 40.5% of the LEF limit, a VDD
Metal1 rail) and the strict antenna check (no item under any of the deck's
31 rules).

The layout picture ``runs/tdp_top_routed.png`` and ``runs/019-ir-map.txt``
come from this run. ``make views`` then wrote the hand-off views from its
final database, one corner a session, and their check passed: 259 signal
ports in each Liberty view, the LEF and the netlist alike; VDD and VSS each
with 6 shapes on TopMetal1; clock to ``r_valid`` rising 3.809, 2.418 and
1.645 ns at slow, typical and fast.

Margins left
------------

- Setup at slow is +0.046 ns; sign-off read the worst path 0.066 ns worse
  than the flow's own extraction did, and the pin ECO's resizer stopped short
  of its 0.2 ns margin in both passes.
- Hold at fast is +0.085 ns.
- This run did not start from a clean checkout: its stages up to the ECO
  stage are run 016's, whose stamps matched, and the final stage ran from a
  checkout brought forward by one commit.
