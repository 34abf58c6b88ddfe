Run 034: release 1.2 from the setup ECO stage, oversized loads taken down
=========================================================================

Run 034 reruns release 1.2's layout from the setup ECO stage at ``587bd1a``,
whose setup ECO stage takes down oversized inverters and buffers on setup
paths (flow/setup_eco.tcl, OVERSIZED LOADS ON SETUP PATHS), and whose final
stage reports ``scan_en`` as the ECO stages time it. It runs ``make
build/tdp_top/final.gds`` at 8 flow threads in the clone of run 033, from
14:44 UTC. No file that the stages up to the pin ECO stage read changed
after ``9bf3f79`` (their stamps hash the same content), so those databases
are run 033's and equal a clean build of this commit at this thread count.

The step on run 033's last pass
-------------------------------

On run 033's setup ECO result and its extraction (a session that reads them
and runs only the new step, outside the build), the step took 15 cells down,
10 of them the ``sg13g2_inv_16`` inverters of the ``CELL_COUNT`` carry (to
``sg13g2_inv_2``, one to ``sg13g2_inv_4``), and took the estimate of setup
at slow from -0.142 to +0.004 ns; hold at fast stayed +0.051 ns. The worst
paths were then lane 0's ``first`` flag into ``u_w_mul.re_save[51]`` and
lane 1's ``w_state[26]`` into ``u_term_mul.im_save[15]``.

Setup ECO stage
---------------

Each pass's figures are its own report on the extraction made after its
save:

.. list-table::
   :header-rows: 1

   * - pass (UTC)
     - drivers buffered; loads taken down; cells added, nets rerouted
     - setup at slow
     - hold at fast
   * - 1 (14:44 to 15:34)
     - 22; 16; -116, 107
     - -0.107 ns, 3 endpoints (TNS -0.165 ns)
     - +0.052 ns
   * - 2 (15:34 to 15:56)
     - 1; 2; -15, 14
     - -0.043 ns, 1 endpoint
     - +0.052 ns
   * - 3 (15:56 to 16:23)
     - 1; 1; -40, 19
     - -0.055 ns, 5 endpoints (TNS -0.147 ns)
     - +0.052 ns

Pass 1 took the ten ``CELL_COUNT`` inverters down as above; the carry is no
longer among the worst paths. The worst path after it runs from
``u_search_ctrl.fetch_base[0]`` to ``read_data[18]`` (-0.11 ns), through a
chain of six placement fanout buffers (2.2 ns) and an ``sg13g2_o21ai_1``
with 0.56 ns of slew, under the stage's 0.6 ns slow-driver rule. The
last line of the resizer's repair table in pass 1's log reads a WNS of
0.150 ns on its estimates; the extraction after the reroute reads -0.107 ns.

Pass 2 buffered one more driver and took that path's buffer
``setup_eco_buffer_1112`` down from ``sg13g2_buf_4`` to ``sg13g2_buf_2``;
``fetch_base[0]`` to ``read_data[18]`` stayed the worst path, at -0.043 ns,
under the stage's fill allowance of 0.04 ns, so pass 3 ran. The next paths
are lane 0's ``first`` flag into ``u_term_mul.im_save[14]`` (+0.01 ns) and
lane 1's ``w_state[26]`` into ``u_term_mul.im_save[15]`` (+0.02 ns).

Pass 3, the last, ended at -0.055 ns at slow: lane 0's ``first`` flag into
``u_w_mul.re_save[21]`` (-0.06 ns), ``fetch_base[0]`` to ``read_data[18]``
and lane 1's ``w_state[26]`` into ``u_term_mul.im_save[15]`` (-0.05 ns
each), then two paths at 0.00 ns. The passes do not converge: each mends
the worst path of the last and leaves another one, a phasor loop path from a
lane's ``first`` flag or ``w_state`` or the search control's read address,
within a few tens of picoseconds of it. The ``CELL_COUNT`` carry stays mended.

Final stage
-----------

The final stage ended at 16:35 UTC and the GDS was streamed by 16:36. The
timed fill took away 73,871 shapes and kept 209 for the window floor; the
lowest windows before fill are Metal2 26.14% and Metal3 26.00% (at the
floor), Metal5 30.75%. Its report, on its own extraction read at both
corners without sign-off's capacitance scale (flow/final.tcl, EXTRACTED
TIMING), and with ``scan_en`` timed as the ECO stages time it:

.. code-block:: text

   clock    corner check     wns_ns      tns_ns  endpoints
   clk_core slow   setup      0.196       0.000          0
   clk_core fast   hold       0.053       0.000          0
   clk_core slow   hold       0.141       0.000          0
   clk_cfg  slow   setup      1.485       0.000          0
   clk_cfg  fast   hold       0.201       0.000          0
   clk_cfg  slow   hold       0.910       0.000          0

That setup figure is not sign-off's: the setup ECO stage reads the
extraction with sign-off's capacitance scale of 1.12 at slow, and there the
same layout (without fill) read -0.055 ns.

Sign-off
--------

``make signoff`` ran in the clone at ``1510ff7`` from 16:39 to 18:12 UTC
(its stamps reuse the databases above) and exited with an error. Its
sign-off command ended in:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 424 s
           fail setup/func/slow_1p08V_125C: -0.055204 ns (at least 0), g_lane[0].u_lane.first$_DFFE_PP_/Q to g_lane[0].u_lane.u_phasor_gen.u_w_mul.re_save[21]$_DFF_P_/D; 5 of 13727 endpoints miss, by 0.147 ns in all
   FAIL  record       10 of 17 items passed, 0 s
   SIGNOFF FAIL tdp_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

``slack`` is the setup ECO stage's last figure to the picosecond. ``record``
compares with ``runs/signoff.csv``, which release 1.1's record run wrote
(power 124.67 mW against 118.09, the peak window's times, cell area, wire
length, timed endpoints, exceptions); no record run of release 1.2 was made.
Every other group passed, among them ``electrical`` (19 of 19: the slew at
SRAM bank a0's clock pin, run 031's miss, is within the SRAM's limits),
``drc`` (3 of 3, 5,187 s; density not checked by it), ``lvs``, ``routing``,
``ir``, ``power`` and ``bench``. Figures from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at slow, typical, fast (func)
     - -0.055, +1.828, +2.598 ns
   * - hold at fast, typical, slow (func and shift)
     - +0.052, +0.114, +0.184 ns
   * - shift setup at slow
     - +14.571 ns
   * - power in the peak window
     - 124.67 mW
   * - static IR drop, worst rail
     - 14.15 mV, 1.18%
   * - cell area, utilization
     - 1,226,883 um2, 60.3%
   * - wire length, vias
     - 5,163,866 um, 518,152
   * - DRC and router violations
     - 0, 0

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - passed
   * - ``clock-report``
     - passed: SRAM lead 0.430 to 0.515 ns at slow (0.30 to 0.60), 0.191 to
       0.245 ns at fast
   * - ``scan-flush``, ``reset-x``, ``antenna-strict``
     - passed
   * - ``filled-timing``
     - **failed**: setup -0.0732 ns at slow with the fill on ``VSS``; hold
       +0.0393 ns at fast; setup -0.2521 and -0.4429 ns with 5% and 10% more
       wire capacitance
   * - ``filled-timing-selftest``
     - passed (the check failed a block with 60% more wire capacitance, by
       2.3795 ns)
   * - ``density-windows``
     - lowest windows: Metal1 30.72%, Metal2 26.14%, Metal3 26.00%, Metal4
       27.80%, Metal5 30.74%, TopMetal1 39.24%; all metal layers over the
       kit's 25% (run 031's Metal5 miss is mended)
   * - ``current-density``
     - passed: worst 52.6% of the LEF limit at 1.25 times the power, a
       Metal1 rail of VDD at (1121.7, 865.6) um

Run 034 is therefore not signed off: it misses setup at slow by 0.055 ns
in sign-off (0.073 ns with the fill), and the record run of release 1.2 is
not made.

A trial outside the build
-------------------------

A setup ECO pass from run 034's pin ECO result at 4 flow threads, with the
loads taken down marked dont_touch while the resizer sizes up (so that it
cannot grow them again, as it grew ``place45045`` back to ``sg13g2_buf_8``
in pass 3), ran from 17:08 to 18:50 UTC alongside the sign-off. It ended
at -0.090 ns at slow (3 endpoints, TNS -0.153 ns; hold +0.052 ns at fast),
against -0.107 ns for run 034's pass 1 at 8 threads. Its worst paths are
the same: ``fetch_base[0]`` to ``read_data[18]``, then lane 0's ``first``
flag into ``u_w_mul.re_save[21]``. That step alone does not close setup. Its
change is not in the flow.
