Run 015: ``make signoff`` from a clean checkout
===============================================

Run 015 is ``make signoff`` in a fresh clone at commit ``1e4056c`` with an
empty build folder (8 threads for the flow stages, ``signoff run -j 12``). It
ran from synthesis to the last own check in 1 h 52 min and exited with 0.

Result
------

Verdict::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

Every stage database from detailed placement to the final database
(``6_dpl``, ``7_cts``, ``9_route``, ``11_pin_eco``) and the final netlist are
byte for byte those of run 014, which had begun from run 012's placement. The
two GDS files have the same size and differ in 2,256 bytes, all of them in the
date fields of the library and cell header records. The sign-off figures are
therefore run 014's: func setup +0.016 ns at slow, hold +0.067 ns at fast,
118.62 mW at typical, and the record check passed against
``runs/signoff.csv``.

Own checks, all passing: check-floorplan (52.91% at the start of placement,
8 scan chains of 860 to 861 flops on ``clk_core`` and 156 on ``clk_cfg``),
clock-report (SRAM lead 0.352 to 0.541 ns at slow and 0.102 to 0.241 ns at
fast, on the register mean), scan-flush, reset-x and current density (worst
42.4% of the LEF limit, a VDD Metal1 rail). The strict antenna check did not
exist at this commit; its deck and report reader, run by hand on run 014's GDS
(the same layout), listed two gates over the rule's 200 (202.9 and 201.6),
within the 220 that may stand.

Global routing after the clock trees still overflowed by 318, as in run 014;
run 016 takes that up.
