Run 033: release 1.2 laid out from synthesis
============================================

Run 033 lays out release 1.2 with the flow of run 032 (the SRAM tap reach of
the clock stage, the fill's window floor, the fill allowance of the setup
ECO stage and SRAM clock nets clear of fill). Run 032's build folder was lost
with its machine, so run 033 runs ``make build/tdp_top/final.gds`` in a
clean clone at ``9bf3f79`` whose build folder began empty, from 02:51 UTC,
at 8 flow threads.

Stages to detailed routing
--------------------------

Every figure below equals run 032's, which ran the same stages from run
031's placed database: the flow repeats exactly at this thread count.

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - setup at slow (ns)
     - hold at fast (ns)
     - instances, utilization
   * - detailed placement (to 03:38)
     - -0.033 (2 endpoints)
     - +0.052
     - 73,740, 57.3%
   * - clock stage (to 04:13)
     - -0.701 (18 endpoints, TNS -1.513)
     - +0.059
     - 77,059, 59.8%
   * - global route (to 04:41)
     - -0.409 (185 endpoints)
     - -0.257
     - 77,774, 60.0%
   * - detailed route (to 05:41, with extraction)
     - -0.219 (22 endpoints)
     - +0.059
     -

The clock stage's SRAM leads and taps (placement estimates, slow) are those
of run 032: bank a0 hangs at 1,010 um with a lead of 0.415 ns, the one lead
outside the stage's own window of 0.42 to 0.5 ns (the specification's range
is 0.3 to 0.6 ns, extracted).
