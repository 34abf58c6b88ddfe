Run 013: the pin ECO stage at wider margins, on run 012's ECO database
======================================================================

Run 013 is commit ``840f99c``, run as ``make signoff`` in run 012's checkout
and build after a pull (8 threads). Only ``flow/pin_eco.tcl`` changed, so
the stages from synthesis to the ECO stage and its extraction are run 012's,
and the run began at the pin ECO stage. The stage's changes come from run
012's sign-off:

- SRAM pins are taken up within 30% of their Liberty limit (20% before): run
  012 left two data inputs of bank b2 at 0.6035 and 0.598 ns against 0.5952
  that the flow had read under the 20% margin.
- Setup is repaired to a margin of 0.2 ns (0.1 before): the stage had read
  +0.019 ns and sign-off -0.038 ns on the same path.
- A register clock pin over 0.14 ns of slew at slow gets an
  ``sg13g2_buf_4`` beside it, before timing repair: run 012's
  ``u_pulse_buffer.data_a[28]`` read 0.204 ns at slow in the flow (178 ps at
  typical at sign-off), and no other register clock pin over 0.121 ns.

Pin ECO stage
-------------

One register clock pin (``u_pulse_buffer.data_a[28]``) got its buffer. 147
SRAM inputs lay within 30% of their slew limit and 15 outputs within 30% of
the capacitance limit; their drivers were sized up and the outputs buffered
at the pin. Hold repair added 12 buffers; setup repair found 228 endpoints
under its 0.2 ns margin, resized 35 cells and swapped pins on 17, and
stopped at +0.070 ns in its own reading (RSZ-0062). 11 diodes, the reroute of
516 nets, then 6 more diodes; the flow's antenna check then read none.
Detailed routing ended with no violation. After the stage the flow read
setup +0.088 ns at slow and hold +0.050 ns at fast; no register clock pin
over 0.14 ns, and 10 SRAM inputs still within the 30% margin.

Sign-off
--------

Verdict::

   SIGNOFF FAIL tdp_top (not signed off): 27 passed; failed: antenna,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The three failures are the pending rows of run 011 with nothing left under
them ("nothing fails under the pending row ...: remove the row"); every
antenna, electrical and clock item passed. The rows are removed, which
leaves ``signoff/pending`` empty. Figures:

- slack: func setup +0.063 ns at slow (``u_axil_slave.write_req`` to
  ``read_data[28]``), +1.992 ns at typical, +2.762 ns at fast; hold +0.300,
  +0.149 and +0.069 ns at slow, typical and fast; shift mode passes.
- electrical: no pin over its limit; the nearest SRAM input reads 0.5762 ns
  against 0.5952 at slow (bank b2 ``A_DIN[19]``), the nearest output
  60.28 fF against 64 (bank a2 ``A_DOUT[41]``).
- antenna: no net over a rule.
- clocks: worst register clock pin 84 ps at typical
  (``u_pulse_buffer.data_b[204]``), port skew 0.107 ns at slow.
- record passes (every figure within 2% of ``runs/signoff.csv``); drc, lvs,
  routing, rtl, equiv (12 of 21,862 points on random cycles, as before),
  bench, gatesim (24 of 24), coverage (100% of lines and branches), mutants
  (29 of 30, 18 of 20 control), power (118.7 mW) and ir (VDD 1.05%, VSS
  0.96%) pass.

A run of ``signoff run --only antenna,electrical,clocks`` on the same
database, with the rows removed, gave PARTIAL with the three checks passing.

Own checks: check-floorplan passes (52.91% at the start of placement),
clock-report passes (SRAM lead 0.367 to 0.568 ns on the register mean at
slow, 0.120 to 0.254 ns at fast; register skew 0.612 ns at slow), scan-flush
passes on all 8 chains, reset-x passes. The current-density check did not run
inside ``make signoff``: a pull into this checkout, meant only for the
emptied pending list, also brought the clock stage's name fix (``8c291da``),
and the current-density target, which depends on the final database, began
to rebuild the clock stage; the run was stopped before any database was
written. The check was then run by hand with the Makefile's command on run
013's final database and sign-off currents, and passed (worst 37.9% of the
LEF limit, a VSS Metal1 rail).

The hand-off views and the layout picture are not taken from this run; see
run 014.
