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

ECO and pin ECO stages
----------------------

The ECO stage ran from 05:18 to 06:03 UTC and ended at -0.110 ns of setup at
slow (11 endpoints) and +0.042 ns of hold at fast on its own estimate. On
the extraction at the sign-off corners, which the pin ECO stage reads, the
same database read -0.504 ns at slow (98 endpoints) and +0.046 ns at fast.

Each pin ECO pass's figures are its own report on the extraction made after
its save (the next pass's starting point):

.. list-table::
   :header-rows: 1

   * - pass (UTC)
     - cells added (fill and decap taken out to make room counted against
       them), nets rerouted
     - setup at slow
     - hold at fast
     - items left open
   * - 1 (06:03 to 07:05)
     - -1,033, 626; then -37 and 18 nets in an antenna round
     - -0.374 ns, 89 endpoints
     - +0.028 ns
     - 25: 20 SRAM data inputs within their slew margin, 4 SRAM outputs
       within their capacitance margin, and bank a2's clock lead (0.546 ns,
       outside the stage's window of 0.36 to 0.54 ns)
   * - 2 (07:05 to 08:10)
     - -204, 163; then -11 and 3 nets in an antenna round
     - -0.365 ns, 71 endpoints
     - +0.048 ns
     - 6 SRAM data inputs within their slew margin (banks a2, b3, b0)
   * - 3 (08:10 to 09:04)
     - -102, 91; then -3 and 1 net in an antenna round
     - -0.442 ns, 72 endpoints
     - +0.053 ns
     - none

Bank a0's clock pin, run 031's sign-off miss, is among no pass's open items,
and the stage ended after pass 3 with nothing open (09:05 UTC, with its
extraction). Its setup at slow, -0.442 ns, is 0.26 ns worse than run 031's
pin ECO result (-0.182 ns). The worst path runs from lane 0's ``seed[28]``
into lane 1's phasor multiplier (``u_w_mul.re_save[47]``): the flop's
``sg13g2_sdfrbp_1`` drives 0.19 pF with 1.20 ns of slew at slow (1.17 ns
of delay), and an ``sg13g2_xnor2_1`` on the path drives 0.07 pF with
0.95 ns of slew. Both are drivers over 0.6 ns of slew on a setup path, which
the setup ECO stage buffers. The next paths run from lane 0's ``first``
flag into the same multipliers, as in run 031.

Setup ECO stage
---------------

Each pass's figures are its own report on the extraction made after its
save:

.. list-table::
   :header-rows: 1

   * - pass (UTC)
     - drivers buffered; cells added, nets rerouted
     - setup at slow
     - hold at fast
   * - 1 (09:05 to 09:29)
     - 22; -130, 96
     - -0.143 ns, 6 endpoints
     - +0.051 ns
   * - 2 (09:29 to 09:55)
     - 1; -17, 14
     - -0.156 ns, 5 endpoints
     - +0.051 ns
   * - 3 (09:55 to 10:21)
     - see the stage log; stage result
     - -0.142 ns, 4 endpoints (TNS -0.210 ns)
     - +0.051 ns

After pass 1 the worst paths are a carry in ``u_regs``'s ``CELL_COUNT``
(``cell_count[1]`` to ``cell_count[31]``, -0.143 ns), the search control's
``fetch_base[0]`` to ``read_data[18]`` (-0.11 ns) and lane 0's ``first`` flag
into its phasor multiplier (-0.09 ns). After pass 2 the ``CELL_COUNT``
carry is worse (``cell_end`` to ``cell_count[31]``, -0.156 ns): its ripple
chain alternates ``sg13g2_nand2_2`` gates with ``sg13g2_inv_16`` inverters
whose input load (about 0.05 pF each) gives each NAND 0.27 ns of slew, and
the stage's sizing and its slew rule (drivers over 0.6 ns) do not reach it.
The stage is not converging on that path. Pass 3, the last, ended at
-0.142 ns at slow on ``cell_count[1]`` to ``cell_count[31]`` (then
``cell_count[30]`` at -0.04 ns and lane 0's ``first`` flag at -0.02 ns),
under both zero and the stage's fill allowance of 0.04 ns. The inverters of
that carry are ``sg13g2_inv_16`` already in the detailed placement database,
so they come from synthesis or placement repair, not from the ECO stages.
The final stage ran from 10:21 to 10:30 UTC. Its report, on its own
extraction with the fill in:

.. code-block:: text

   clock    corner check     wns_ns      tns_ns  endpoints
   clk_core slow   setup     -0.036      -0.036          1
   clk_core fast   hold      -0.357    -301.842       4156
   clk_core slow   hold      -0.563    -821.559       4981
   clk_cfg  slow   setup      1.485       0.000          0
   clk_cfg  fast   hold      -0.326     -43.650        156
   clk_cfg  slow   hold      -0.401     -48.028        156

The setup miss is ``cell_count[1]`` to ``cell_count[31]``. The hold figures
are paths from ``scan_en`` (``scan_en`` to ``cfg_rdata[27]``, -0.40 ns at
slow): the final stage read ``scan_en``'s input delay from the clock source
(flow/scan_free.sdc) and not as the ECO stages time it, where the setup ECO
stage's last pass read +0.051 ns at fast. The final stage times ``scan_en``
as the ECO stages do since ``587bd1a``. No sign-off ran on this layout: it
misses setup at slow, so it cannot be signed off. Run 034 reruns the layout
from the setup ECO stage with that stage mended.
