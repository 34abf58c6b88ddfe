Run 016: buffers round the SRAM column, ``make signoff`` from a clean checkout
=============================================================================

Run 016 is ``make signoff`` in a fresh clone at commit ``3305a45`` with an
empty build folder (8 threads for the flow stages, ``signoff run -j 12``),
the first run of the route stage's macro-crossing buffers
(``flow/macro_paths.tcl``). It ran from synthesis to the last own check in
2 h 24 min, part of it beside other runs, and ended in SIGNOFF FAIL on two
SRAM data inputs.

Why
---

Runs 009 to 015 left 318 gcells of overflow on Metal4 after the clock trees.
The congestion report of run 014 names six nets, each 53 gcells in one
column over banks a1 and a2: write-data nets of the pulse buffer whose
Steiner tree joined a register in the channel of banks a2 and a3 to one in
the channel of banks a0 and a1 straight across both SRAMs, where Metal2 and
Metal4 have no track. Thirty more congestion iterations did not move them,
and detailed routing took them round either end of the column (one along
the die's east edge on Metal2, 591 um; three round the west end). A trial of
the route stage on run 014's clock-tree database with buffers for loads that
the driver reaches only across a macro still left two nets (106 gcells),
whose driver reached both loads clear but whose tree joined the loads across
the macros; the stage therefore groups loads that reach each other clear,
and buffers every group but the one nearest the driver.

Stages
------

The clock-tree database is byte for byte run 015's.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), failing endpoints, slow
     - hold WNS (ns), fast
   * - global route (8_grt)
     - -0.418, 175 (run 014: -0.357, 203)
     - -0.045
   * - routed, extracted (9_route)
     - -0.428, 19
     - +0.054
   * - after the ECO stage (10_eco)
     - -0.138, 2
     - +0.053
   * - after the pin ECO stage (11_pin_eco, final)
     - +0.092, 0
     - +0.053

The route stage inserted 143 buffers beside the west end of the SRAM column
before its first global route and none after its repairs. Every global route
of the stage ended without overflow (``Total ... 0 / 0 / 0``; no congestion
report written), and detailed routing ended with no violation.

Sign-off
--------

Verdict::

   SIGNOFF FAIL tdp_top (not signed off): 29 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults

- electrical: ``u_pulse_buffer.u_bank_a1.u_macro/A_DIN[19]`` at 0.6141 ns
  and ``A_DIN[51]`` at 0.6091 ns of slew at slow, against 0.5952, in both
  modes. Both pins hang on one net, driven by an ``sg13g2_buf_2``. The pin
  ECO stage had not listed them on the ECO stage's extraction; its reroute
  took the net from 95.5 to 120.4 fF, and the stage's own check after the
  reroute listed them with six more pins. The two-pass pin ECO stage
  (``64889e3``) follows from this.
- slack: func setup +0.012 ns at slow, hold +0.085 ns at fast.
- power 118.91 mW at typical; IR drop VDD 1.06%, VSS 0.97% (at most 1.6).
- every other item passes, record included.

Own checks, all passing: check-floorplan, clock-report (SRAM lead 0.392 to
0.552 ns at slow and 0.130 to 0.247 ns at fast; register skew 0.570 and
0.303 ns), scan-flush, reset-x, current density (worst 40.5% of the LEF
limit, a VDD Metal1 rail) and the strict antenna check (one gate, two gate
shapes near x = 12.7 um, y = 1,434 um, at a cumulative ratio of 200.5: over
the rule's 200, within the 220 that may stand; this flow had no antenna
margin in its pin ECO stage yet).
