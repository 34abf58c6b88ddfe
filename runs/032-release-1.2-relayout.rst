Run 032: release 1.2 laid out again from the clock stage
========================================================

Run 032 lays out release 1.2 again after run 031's sign-off failed on the
slew at SRAM bank a0's clock pin, with two own checks failed beside it
(Metal5 window density and setup with the fill). The mends are in the flow:

- ``b82f004``: the clock stage takes only tree buffers within 1,300 um of an
  SRAM's clock pin for its tap, and where its rounds run out each SRAM keeps
  the buffer whose measured lead came nearest the target.
- ``1c60bed``: the final stage measures each 800 um window before fill and
  keeps the timed fill's shapes where a window would fall under 26%
  (window floor), and Metal5 fill comes to 1.0 um of other metal.
- ``d8498af``: the setup ECO stage runs another pass while setup at slow is
  under 0.04 ns, an allowance for the fill.
- ``0034ed1``: the timed fill keeps clear of the 11 SRAM clock nets.

It runs in the build folder of a clean clone. No file that the stages up to
detailed placement read changed after run 031's ``fdb3290`` (their stamps
hash the same content), so those databases were copied from run 031's build
folder, and ``make build/tdp_top/final.gds`` started at ``b82f004`` from the
clock stage, 23:57 UTC. The fill and setup ECO commits were pulled into the
clone while detailed routing ran, before any stage that reads them.

Clock stage
-----------

Bank a0's lead swung between the same two tree buffers as in run 031 (0.416
and 0.514 ns, at 1,010 and 1,150 um) for all six rounds; the buffer at
1,830 um that run 031 took last is out of reach. After the rounds each SRAM
kept its nearest measured lead (placement estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead (ns)
     - tap distance (um)
   * - detector RAM
     - 0.436
     - 724
   * - plane 0, plane 1
     - 0.432, 0.480
     - 761, 1,258
   * - banks a0 to a3
     - 0.415, 0.423, 0.452, 0.446
     - 1,010, 853, 361, 478
   * - banks b0 to b3
     - 0.465, 0.465, 0.432, 0.424
     - 96, 93, 541, 697

The stage's worst slacks on placement estimates equal run 031's (setup
-0.701 ns at slow, hold +0.059 ns at fast); setup TNS is -1.513 ns over 18
endpoints (run 031: -1.763 ns over 24).

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at slow (ns)
     - hold at fast (ns)
     - run 031
   * - global route
     - -0.409 (185 endpoints)
     - -0.257
     - -0.587, -0.296
   * - detailed route
     - -0.219 (22 endpoints)
     - +0.059
     - -0.326, +0.058

The last global route left 6 overflows (run 031: 11).

End of the run
--------------

The ECO stage had started (about 02:00 UTC) when the machine that ran the
run was shut down, before 02:50 UTC. The build folder went with the machine,
so run 032 left no ECO, pin ECO or setup ECO result, no final database and
no GDS, and its figures above can no longer be read again from its
databases. Run 033 lays the same flow out again from synthesis.
