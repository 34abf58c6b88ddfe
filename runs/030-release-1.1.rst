Run 030: release 1.1
====================

Release 1.1 is commit ``3956436``. Run 030 built it in the build folder of a
clean clone, which began empty:

1. ``make signoff`` at ``edbba56`` (20:27 to 21:21 UTC): synthesis to
   detailed routing, then the ECO stage stopped (below).
2. The fix of the ECO stage (``849b018``) was pulled into the clone, and
   ``make signoff`` went on from the ECO stage, whose stamp had changed. The
   timed fill (``3956436``) was pulled in during the pin ECO stage, before the
   final stage started, so the final stage, the GDS, sign-off and the own
   checks ran at ``3956436``.
3. Once the final GDS was written, ``signoff run ... --release`` and
   ``signoff run ... --record`` (the latter from a second clone on the same
   build folder) ran side by side with ``make signoff``'s own sign-off run,
   4 cores each. After ``make signoff``: ``make picture``, then ``make
   views`` and ``make views-selftest`` on the release run's IR result, and,
   once ``make signoff``'s sign-off step had run again on its own, ``make
   current-density``, ``make views`` (up to date) and ``make
   views-selftest``.

The stages before the ECO stage read no file that changed between
``edbba56`` and ``3956436`` (their stamps hash the same content), so every
database equals one built from a clean checkout of ``3956436``. That claim
rests on the stamps and on the flow's repeatability at a fixed thread count;
a second clean clone of ``849b018`` (``3956436`` pulled in before its final
stage), built side by side at low priority, gave databases byte for byte
equal to run 030's from synthesis through the third pin ECO pass
(``1_synth.odb`` to ``11_pin_eco_3.odb``); it was stopped before sign-off to
free memory.

The ECO stage's stop
--------------------

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_pulse_buffer.data_b\[188\]$_DFF_P_
   [INFO DPL-0035]  u_pulse_buffer.data_b\[184\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Setup repair had sized the two flops up, and with every unchanged cell
locked no site in their pair channel took the wider cell. The ECO rounds now
give such a cell its old master back and legalize again:

.. code-block:: text

   10_eco: u_pulse_buffer.data_b\[188\]$_DFF_P_ cannot be legalized at its new size and keeps sg13g2_sdfrbp_1
   10_eco: u_pulse_buffer.data_b\[184\]$_DFF_P_ cannot be legalized at its new size and keeps sg13g2_sdfrbp_1

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``, flow to GDS
     - every stage passed; the pin ECO stage ran four passes and ended with
       nothing open
     - 2 h 51 min (stages below)
   * - ``make signoff``, sign-off run
     - killed by the kernel's out-of-memory handler after 21 checks had
       passed, while the release and record runs ran beside it (three
       sign-off processes of up to 11.7 GB each); run again on its own
       (below)
     - 
   * - ``make signoff``, own checks
     - floorplan, clock report, scan flush, reset-X, strict antenna, filled
       timing and its self-test, density windows: passed. Current density
       failed, because the killed run had written no IR result; it passed
       after the sign-off run below
     - 
   * - ``signoff run ... --release``
     - ``SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``, with the release bars
     - 45 min, beside two other runs
   * - ``signoff run ... --record``
     - ``SIGNOFF PASS tdp_top: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record``; it wrote ``runs/signoff.csv``
     - 61 min, beside two other runs
   * - ``signoff run`` (``make signoff``'s step, again)
     - ``SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``; DRC, with the extra rules that the release run leaves
       out and with the fill, took 2,608 s. ``make current-density`` then
       passed on its IR result (46.1%), and ``make views`` found the views up
       to date
     - 44 min, alone
   * - ``make views``, ``make views-selftest``
     - passed: 976 arcs a corner within tolerance of flat timing (largest
       difference 1.97 ps, no arc over 25.4% of its tolerance), 261 abstract
       pins and the antenna figures of 259 signal pins equal to the
       database's, GDS outline equal to the abstract's; the self-test passed.
       The views' IR and current-density reports read the release run's IR
       result (``SIGNOFF_DIR=build/signoff/release``)
     - 7 min 45 s

Stage times (UTC): synthesis to detailed placement 15 min (20:27:51 to
20:42:58), clock stage 9 min 12 s (6 min 36 s in run 028; the loops' clock
adds a second setup repair), global route 6 min, detailed route 21 min, ECO
stage 11 min 37 s, pin ECO stage 1 h 45 min in four passes (74 min in three
in run 028), final stage with the fill 1 min 34 s, GDS 1 min. Sign-off's
DRC took 2,220 s in the release run, LVS 2,336 s and routing 1,941 s, all
three beside other runs; on run 028 with fill and no other run, DRC took
2,236 s against 1,943 s without fill (``runs/029-fill-and-margin.rst``).
``patience`` stays at 4.

Figures
-------

From the release run's report and the own checks, against run 028:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028 (release 1.0)
     - run 030 (release 1.1)
   * - func setup at slow, sign-off (no fill)
     - +0.063 ns
     - +0.070 ns
   * - func setup at typical / fast
     - +2.048 / +2.845 ns
     - +2.400 / +3.016 ns
   * - hold at fast, sign-off
     - +0.050 ns
     - +0.040 ns
   * - setup at slow, fill on ``VSS``
     - -0.015 ns (trial fill, untimed)
     - +0.045 ns
   * - hold at fast, fill on ``VSS``
     - +0.049 ns
     - +0.038 ns
   * - setup at slow, fill on ``VSS``, wires +5% / +10%
     - -0.156 / -0.299 ns
     - -0.075 / -0.201 ns
   * - worst path at slow: cell / wire delay after the launch flop
     - 6.695 / 0.091 ns
     - 6.753 / 0.221 ns
   * - power (typical, sustained workload)
     - 118.12 mW
     - 118.1 mW
   * - static drop VDD / VSS
     - 1.17% / 0.90%
     - 1.09% (13.04 mV) / 0.91% (10.86 mV)
   * - current density at 1.25 times the load
     - 47.3%
     - 46.1%
   * - SRAM clock lead, slow / fast
     - 0.412 to 0.475 / 0.168 to 0.222 ns
     - 0.436 to 0.501 / 0.188 to 0.244 ns
   * - placed cells / cell area
     - 75,042 / 1,186,139 um2
     - 75,082 / 1,187,040 um2
   * - metal fill shapes
     - none
     - 550,179 (Metal1 19,341, Metal2 149,533, Metal3 132,273, Metal4 96,661,
       Metal5 125,783, TopMetal1 26,588), after 50,837 taken away around 946
       nets
   * - Activ fill squares
     - none
     - 27,338

Density on the final GDS (``make density-windows``; the global figures are
the kit's deck's):

.. list-table::
   :header-rows: 1

   * - layer
     - run 028 global / lowest window
     - run 030 global / lowest window
   * - Activ
     - 31.66% / 17.96%
     - 38.70% / 35.13%
   * - GatPoly
     - 19.86% / 10.82%
     - 19.86% / 10.81%
   * - Metal1
     - 31.48% / 23.41%
     - 35.28% / 30.88%
   * - Metal2
     - 16.96% / 11.39%
     - 34.80% / 26.38%
   * - Metal3
     - 18.38% / 10.44%
     - 35.66% / 26.93%
   * - Metal4
     - 22.13% / 14.34%
     - 38.32% / 26.76%
   * - Metal5
     - 20.96% / 8.33%
     - 41.57% / 26.67%
   * - TopMetal1
     - 16.24% / 4.00%
     - 45.80% / 39.47%
   * - TopMetal2
     - 0% / 0%
     - 0% / 0%

Every window of Activ and Metal1 to TopMetal1 is at or over the kit's 25%.
Metal2's global figure over the block alone (34.80%) is under the kit's
global 35%, a rule over the whole chip. GatPoly has no window rule and keeps
19.86% against its global 15%.

Sign-off's extraction and the fill
----------------------------------

Sign-off's slow parasitics of run 030 were compared with an extraction of
the same database after all 550,179 fill shapes had been deleted: all 74,582
nets carry equal totals, for example
``g_lane[0].u_lane.seed[1]`` (``*D_NET *49863 0.0729243`` in both). Sign-off's
timing is the timing without fill, and ``make filled-timing`` stands in.

Setup and hold against run 028
------------------------------

The loops' clock gates took 3 buffers (lane 0) and 1 (lane 1) in the clock
stage, and the capture clock of lane 0's loop now arrives 0.23 ns before
the flag's launch clock instead of 0.47 ns. The worst path is still lane 0's
flag into ``u_w_mul`` (``im_save[52]``), at +0.070 ns in sign-off: its data
path after the flag's output is 6.97 ns against 6.79 ns in run 028 (cell
6.75 ns, wire 0.22 ns), because the repairs after the tree took other
choices on the flag's buffer tree (``fanout50567``, ``fanout50566``, then an
``sg13g2_buf_1`` rebuffer). So the skew won back went mostly into the data
path, and the flow's setup margin rose by 7 ps only.

With the fill on ``VSS`` the same path reads +0.045 ns, 0.025 ns under the
sign-off figure and 0.018 ns under run 028's +0.063 ns: the target of no
worse than +0.063 ns was missed. With every wire 5% higher, the worst path
is ``u_regs.zoom_step[2]`` into ``u_search_ctrl.u_seed_cmul.re_save[10]``
(-0.075 ns), a path that had more than 0.3 ns of slack on the pin ECO's
extraction, so its wires kept the full fill.

Hold at fast is +0.040 ns (+0.050 ns in run 028), on the scan hop from
``u_pulse_buffer.u_bank_b0.data_q[28]`` to ``u_bank_b0.enable_q``, which the
pin ECO's hold repair left inside its 0.05 ns margin.

Not run
-------

- The sign-off density rules (``decks.density = true``) were not run on run
  030's GDS. On run 028 with fill (``runs/029-fill-and-margin.rst``) they
  failed only ``TM2.c``, TopMetal2's global density, the chip's layer.
- A clean checkout's ``make signoff`` to the end: the second clone stopped
  after the third pin ECO pass.

