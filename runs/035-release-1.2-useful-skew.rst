Run 035: release 1.2 with the useful skew ECO stage
===================================================

Run 035 adds the useful skew ECO stage (``flow/skew_eco.tcl``, commit
``03e6306``) after the setup ECO stage and reruns release 1.2's layout from
it, with ``make build/tdp_top/final.gds`` at 8 flow threads in the clone of
runs 033 and 034, from 20:42 UTC. No file that the stages up to the setup
ECO stage read changed after run 034 (their stamps hash the same content), so
those databases are run 034's.

Why the setup ECO stage did not converge
----------------------------------------

Run 034's setup ECO passes ended at -0.107, -0.043 and -0.055 ns at slow,
each on another path. Its pass databases were timed again outside the build,
each with its own extraction at sign-off's capacitance scale (a session that
reads them and reports the worst path of each endpoint under 0.15 ns):

- From pass 2 to pass 3, lane 0's path from ``first`` to
  ``u_w_mul.re_save[21]`` went from +0.033 to -0.055 ns. On pass 3 its worst
  path runs through the other branch of the multiplier's ``sg13g2_xor2_1``
  tree (``_158265_``). The resizer's pin swaps had put that branch on the
  slower inputs of six of those gates (``_158272_``, ``_158421_``,
  ``_158453_``, ``_158650_``, ``_158652_`` and ``_158153_``, 0.010 to
  0.025 ns each, 0.10 ns in all), in favour of a path through their other
  inputs. Its three size-ups on the path (``rebuffer54104``, ``_120808_``,
  ``place45863``) moved the arrival at ``_120809_`` by +0.003 ns.
- The kit has one size of ``xor2``, and these paths are chains of a dozen of
  them, so sizing and pin swaps only trade one branch against another.
- The thirteen endpoints under 0.12 ns at slow on pass 3 were all
  registers of the lanes' multipliers and ``read_data[18]``. The paths that
  they start had 2.36 to 5.91 ns of setup slack, and their hold slack at fast
  was 0.137 ns or more. None of them is on a port path.

Useful skew ECO stage
---------------------

The stage delays the clock of each register under 0.10 ns of setup at slow
by ``sg13g2_buf_1`` at its clock pin, one buffer a round, while the
register's hold and the paths that it starts keep their floors
(doc/plan.rst, Clocks, resets and modes). In a trial on pass 3's database
(outside the build), one buffer gave 0.080 to 0.084 ns of setup and cost
0.040 ns of hold at fast; a register on the same leaf net moved by 0.001 ns.

It ran from 20:42 to 20:58 UTC. It delayed 10 registers with 15 buffers (2
each on ``re_save[21]``, ``read_data[18]``, lane 1's ``u_term_mul.im_save[15]``
and ``[49]`` and ``u_c_mul.im_save[46]``, 1 each on five more). The
legalization moved the buffers by up to 45.2 um from where they were made,
at their registers' clock pins; in the stage's DEF the last buffer of each
register stands 15 to 35 um from it (cell origin to origin, Manhattan). 23
nets were rerouted, and no antenna diode was needed. Its report on its own extraction with sign-off's
scale, before and after:

.. code-block:: text

   before (run 034's setup ECO result)
   clock    corner check     wns_ns      tns_ns  endpoints
   clk_core slow   setup     -0.055      -0.147          5
   clk_core fast   hold       0.052       0.000          0
   clk_core slow   hold       0.184       0.000          0
   clk_cfg  slow   setup      1.136       0.000          0
   clk_cfg  fast   hold       0.164       0.000          0
   clk_cfg  slow   hold       0.945       0.000          0

   after
   clk_core slow   setup      0.103       0.000          0
   clk_core fast   hold       0.042       0.000          0
   clk_core slow   hold       0.144       0.000          0
   clk_cfg  slow   setup      1.136       0.000          0
   clk_cfg  fast   hold       0.164       0.000          0
   clk_cfg  slow   hold       0.945       0.000          0

Each delayed register's setup at its D pin, as timed in the stage before the
reroute and on the extraction after it:

.. list-table::
   :header-rows: 1

   * - register
     - buffers
     - setup before, in the stage, extracted (ns)
     - hold at fast, extracted (ns)
   * - ``g_lane[0].u_lane.u_phasor_gen.u_w_mul.re_save[21]``
     - 2
     - -0.0552, +0.1073, +0.1614
     - +0.0760
   * - ``read_data[18]``
     - 2
     - -0.0452, +0.1189, +0.2383
     - +0.0422
   * - ``g_lane[1].u_lane.u_term_mul.im_save[15]``
     - 2
     - -0.0451, +0.1165, +0.1294
     - +0.0914
   * - ``g_lane[1].u_lane.u_phasor_gen.u_c_mul.im_save[46]``
     - 2
     - -0.0008, +0.1636, +0.1760
     - +0.0928
   * - ``g_lane[1].u_lane.u_term_mul.im_save[49]``
     - 2
     - -0.0006, +0.1617, +0.1769
     - +0.0590
   * - ``g_lane[0].u_lane.u_term_mul.im_save[14]``
     - 1
     - +0.0408, +0.1243, +0.1330
     - +0.1353
   * - ``g_lane[1].u_lane.u_phasor_gen.u_c_mul.im_save[12]``
     - 1
     - +0.0666, +0.1479, +0.1533
     - +0.0970
   * - ``g_lane[0].u_lane.u_phasor_gen.u_w_mul.re_save[51]``
     - 1
     - +0.0761, +0.1579, +0.2062
     - +0.1142
   * - ``g_lane[0].u_lane.acc[190]``
     - 1
     - +0.0798, +0.1613, +0.1849
     - +0.1281
   * - ``g_lane[1].u_lane.u_term_mul.im_save[16]``
     - 1
     - +0.0950, +0.1789, +0.1833
     - +0.1169

Every extracted setup figure is at or above the stage's own timing, which
timed the buffers at the clock pins with no wire: the clock pin nets as
routed are 15 to 35 um long, with 0.038 to 0.083 ns of slew at slow (0.036
ns in the stage), and add delay. ``read_data[18]``'s hold at fast, +0.042 ns, is now the block's
worst hold, under the stage's floor of 0.05 ns, which only the stage's own
timing is held to.

Final stage
-----------

The final stage and the GDS ran from 20:58 to 21:09 UTC. Its report, on its
own extraction read at both corners without sign-off's capacitance scale
(flow/final.tcl, EXTRACTED TIMING), gives setup +0.250 ns at slow and hold
+0.038 ns at fast; that setup figure is not sign-off's (run 034's record
explains the scale).

Record runs
-----------

The record figures in ``runs/signoff.csv`` were release 1.1's, so while
``make signoff`` ran, two record runs of the sign-off command on the same
layout renewed them in the clone: ``--record --only
bench,placement,exceptions,slack,power,size,routing`` (14 figures) and
``--record --only constrained`` (timed endpoints, 33,973). Both passed their
checks. Commits ``b6e22ad`` and ``2a0eec2`` hold the file they wrote.

Sign-off
--------

``make signoff`` ran in a clean clone at ``03e6306`` from 21:09 to 22:39
UTC (its stamps reuse the databases above). Every own check passed, and the
sign-off command ended in:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 443 s
   PASS  drc          3 of 3 items passed, 5110 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - run 035
   * - setup at slow, typical, fast (func)
     - -0.055, +1.828, +2.598 ns
     - +0.103, +1.825, +2.598 ns
   * - hold at fast, typical, slow (func and shift)
     - +0.052, +0.114, +0.184 ns
     - +0.042, +0.084, +0.144 ns
   * - shift setup at slow
     - +14.571 ns
     - +14.571 ns
   * - power in the peak window
     - 124.67 mW
     - 124.71 mW
   * - static IR drop, worst rail
     - 14.15 mV, 1.18%
     - 14.15 mV, 1.18% (VSS 11.97 mV, ``runs/035-ir-map.txt``)
   * - cell area, utilization
     - 1,226,883 um2, 60.3%
     - 1,226,992 um2, 60.3%
   * - wire length, vias
     - 5,163,866 um, 518,152
     - 5,164,196 um, 518,234
   * - DRC and router violations
     - 0, 0
     - 0, 0

The worst setup path is now lane 0's ``first`` flag into
``u_w_mul.re_save[20]`` (+0.103 ns), an endpoint just over the stage's
target that it left alone. The worst hold path is the scan chain's
``read_data[20]`` into ``read_data[18]`` (+0.042 ns), into a register that
the stage delayed.

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - SRAM lead 0.430 to 0.516 ns at slow, 0.191 to 0.245 ns at fast
   * - ``make scan-flush``, ``make reset-x``
     - passed, all 8 chains
   * - ``make antenna-strict``
     - passed, no gate over 200
   * - ``make filled-timing``
     - passed: setup +0.0368 ns at slow with the fill on ``VSS`` (lane 1's
       ``first`` into ``u_c_mul.re_save[57]``, +0.118 ns without fill), hold
       +0.0393 ns at fast; -0.0924 and -0.2276 ns with 5% and 10% more wire
       capacitance. Its self-test failed the block as it must.
   * - ``make density-windows``
     - lowest windows Metal3 26.00%, Metal2 26.14%, Metal4 27.82%, Metal1
       30.72%, Metal5 30.74%, TopMetal1 39.24%
   * - ``make current-density``
     - 52.6% worst (VDD Metal1), 45.9% on VSS

What stays open: the fill took 0.08 ns from lane 1's ``re_save[57]`` path,
twice the setup ECO stage's allowance, and the filled setup (+0.0368 ns) is
under release 1.0's +0.063 ns. The useful skew cost 0.010 ns of hold at
fast. ``flow/skew_eco.tcl`` says that the clock pin's new net is a few
microns long; after legalization the buffers stand 15 to 35 um from their
registers.

Release run and views
---------------------

``signoff run signoff/tdp_top.toml --release`` ran in the clone at
``4e8360e`` (the flow of ``03e6306``; the commits after it change documents
and ``runs/signoff.csv``) from 22:40 to about 23:28 UTC and ended in
``SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. Its DRC noted that the kit's extra rules are not run in a release
of over 10,000 cells; ``make signoff``'s run above ran them.

``make views SIGNOFF_DIR=build/signoff/tdp_top`` and ``make
views-selftest`` passed in the same clone: 1,048 arcs a corner within
tolerance of flat timing, the antenna figures of 259 signal pins equal to
the database's, and the GDS outline equal to the abstract's.
