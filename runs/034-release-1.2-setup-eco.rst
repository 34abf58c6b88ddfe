Run 034: release 1.2 from the setup ECO stage, oversized loads taken down
=========================================================================

Run 034 reruns release 1.2's layout from the setup ECO stage at ``587bd1a``,
whose setup ECO stage takes down oversized inverters and buffers on setup
paths (flow/setup_eco.tcl, OVERSIZED LOADS ON SETUP PATHS), and whose final
stage reports ``scan_en`` as the ECO stages time it. It runs ``make
build/tdp_top/final.gds`` at 8 flow threads in the clone of run 033, from
14:54 UTC. No file that the stages up to the pin ECO stage read changed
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
   * - 1 (14:54 to 15:37)
     - 22; 16; -116, 107
     - -0.107 ns, 3 endpoints (TNS -0.165 ns)
     - +0.052 ns
   * - 2 (15:37 to 16:19)
     - 1; 2; -15, 14
     - -0.043 ns, 1 endpoint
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
