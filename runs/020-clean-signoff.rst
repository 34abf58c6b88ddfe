Run 020: ``make signoff`` from a clean checkout
===============================================

Run 020 is ``make signoff`` in a fresh clone at commit ``bfd3820`` with an
empty build folder (8 threads for the flow stages, ``signoff run -j 12``). It
ran from synthesis to the last own check in 2 h 02 min and exited with 0.
Run 019 had begun at the pin ECO stage from stage files of runs 016 and 017;
this run repeats every stage from synthesis with the flow as it stands.

Result
------

Verdict::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

Every stage database from synthesis to the final database (``1_synth.v``,
``3_floorplan`` to ``10_eco``, ``11_pin_eco_1``, ``11_pin_eco`` and
``final``) and the final netlist are byte for byte those of runs 016 and
019. The GDS files have the same size and the same 8,757,191 records. They
differ only in the library and structure header records, which hold the
dates. So the figures are run 019's:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - func setup, slow / typical / fast
     - +0.046 / +2.142 / +2.862 ns
   * - func hold, slow / typical / fast
     - +0.299 / +0.170 / +0.085 ns
   * - power at typical, peak window of ``test=sustained``
     - 118.93 mW
   * - static drop at that power
     - VDD 1.06%, VSS 0.97% (``runs/020-ir-map.txt``)
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - mutants, coverage
     - 29 of 30 and 18 of 20 control; 100% of lines and branches

The record check passed against ``runs/signoff.csv``, which held run 014's
figures. ``signoff run --only
bench,size,placement,slack,exceptions,power,routing --record`` on the same
database afterwards (PARTIAL, the seven checks passing) wrote this run's
figures into it.

Own checks
----------

All passing: check-floorplan (52.91% at the start of placement, 8 scan
chains of 860 or 861 flops on ``clk_core`` and 156 on ``clk_cfg``),
clock-report (SRAM lead 0.391 to 0.552 ns at slow and 0.129 to 0.247 ns at
fast, on the register mean), scan-flush, reset-x, current density (worst
40.5% of the LEF limit, a VDD Metal1 rail) and the strict antenna check (no
item under any of the deck's 31 rules).

Afterwards the checkout was brought to ``47f0a15``, whose ``make views``
also writes the routed database, the IR drop maps and the current-density
report at 1.25 times the peak load. No flow stage file differs between the
two commits. ``make views`` wrote the hand-off views in 4 min 23 s, and
their check passed (259 signal ports in each Liberty view, the LEF and the
netlist alike; VDD and VSS each with 6 shapes on TopMetal1; clock to
``r_valid`` rising 3.809, 2.418 and 1.645 ns at slow, typical and fast). At
1.25 times the peak load the worst drop is 15.88 mV (1.32%) on VDD and
14.48 mV (1.21%) on VSS.

Not covered
-----------

- Setup at slow is still +0.046 ns and hold at fast +0.085 ns. This run
  changed nothing in the flow, so the margins are run 019's.
- Sign-off's DRC leaves out the density rules, as it notes.
