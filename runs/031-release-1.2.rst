Run 031: release 1.2 layout
===========================

Run 031 lays out release 1.2: the AXI4-Lite slave's two mends, ``scan_en``
timed in shift mode, and the power window at the peak load. It ran in the
build folder of a clean clone, which began empty. The layout started at
``983d233`` (slave and constraints), and each later commit was pulled into
the clone before the stage that reads it ran:

1. ``make gds`` at ``983d233``: synthesis to detailed routing, 09:14 to
   11:44 UTC.
2. The ECO stage stopped three times, each time before it saved anything
   (below). Each fix was committed, pulled in and ``make gds`` run again,
   which rebuilt from the ECO stage, whose stamp had changed. The fourth
   start (``9209383``, 12:29 UTC) went through.
3. The ECO stage passed at ``9209383`` (12:29 to 13:33 UTC). The first pass
   of the pin ECO stage stopped at its reroute (below). With the stage
   reading each pass through DEF (``3489246``), ``make gds`` ran the stage
   again from its first pass, 15:17 to 19:19 UTC.
4. The pin ECO stage ended at -0.182 ns of setup at slow. The setup ECO
   stage was written for it (``4950df1``); its single pass ended at
   -0.005 ns, and ``make signoff`` was stopped in the final stage. The stage
   now runs in passes (``aa4b58b``), and ``make signoff`` ran again at that
   commit from the setup ECO stage on, 19:48 UTC. Its final stage stopped in
   timed fill (below); with that mended (``fdb3290``), ``make signoff`` ran
   again from the final stage at 21:02 UTC.

No file that the stages before the ECO stage read changed after
``983d233`` (their stamps hash the same content), so those databases equal a
clean build of the release commit at this thread count.

Scan enable
-----------

With ``scan_en`` free in shift mode, its setup was first timed on the clock
tree database of this run, with placement estimates and the sign-off SDC:

.. code-block:: text

   u_axil_slave.awaddr_q[2]$_DFF_P_/SCE (sg13g2_sdfrbp_1)   41.58   47.32   -5.74 (VIOLATED)
   g_lane[1].u_lane.u_phasor_gen.u_c_mul.im_round[7]$_DFF_P_/SCE (sg13g2_sdfrbp_1)   41.86   52.94  -11.08 (VIOLATED)

The path runs through 93 ``sg13g2_buf_1`` in series. Placement's repair had
built the 6,320 loads of ``scan_en`` as chains: 1,050 ``sg13g2_buf_1`` among
1,073 cells, with loads from 7 to 101 buffers deep. The flow never timed it,
since its SDC sets a setup false path from ``scan_en``, and no sign-off mode
did, since shift held it at 1. Release 1.1 (run 030) was built by the same
stages; its tree was not timed and its databases are not at hand.

The ECO stage now removes every buffer, delay cell and diode on the tree and
builds one by recursive median cuts with at most eight loads a buffer, each
at the centre of its loads, and two delay cells and an ``sg13g2_buf_16`` at
the pin. The channel buffers of global placement stay as roots. Tried on the
same clock tree database:

.. list-table::
   :header-rows: 1

   * - shift mode, placement estimates
     - chains
     - rebuilt tree
   * - setup from ``scan_en``, slow
     - -11.08 ns
     - +17.10 ns (``scan_out[7]``)
   * - hold from ``scan_en``, fast
     - +1.29 ns
     - +0.28 ns
   * - cells on the tree
     - 1,073, up to 101 deep
     - 911, 7 deep

From the ECO stage on, the flow times ``scan_en`` as sign-off's shift mode
does, from the mean clock arrival. From the clock source, as the flow's SDC
has it for hold repair, hold would have asked for about 1.1 ns of delay at
every load.

The ECO stage's stops
---------------------

.. list-table::
   :header-rows: 1

   * - start
     - stop
     - fix
   * - 1 (``6338536``)
     - ``[ERROR EST-0005] Run global_route before estimating parasitics for
       global routing.``: the tree's new nets had no global route, and the
       router loads the guides only while every net has one
     - the tree's nets routed by an incremental global route of their own
       (``1027424``)
   * - 2 (``1027424``)
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'place35673/X'``, in ``repair_design``
     - the tree rebuilt after the repairs and before the reroute, with its
       setup timed from then on (``8735399``)
   * - 3 (``8735399``)
     - ``[ERROR DPL-0036]``: ``repair_design`` legalizes the buffers that it
       adds while it runs, and with fill on every free site 140 cells found
       no place. The same stage on run 030 had not met it
     - fill cells removed before the round, decap kept; the final stage
       fills the free sites again (``9209383``)

This run's route stage also ended with overflow on its last global route
(11, against 0 in run 030), and its detailed route took 56 min (21 in run
030), from 22,157 violations after the first pass.

The ECO stage
-------------

The fourth start ran through: 1,085 cells removed from the ``scan_en`` tree
and 911 buffers in 7 trees, up to 7 deep; 10,790 nets rerouted, whose
detailed route started at 25,268 violations and ended at 0. Its report, on
an extraction made in the session:

.. code-block:: text

   clock    corner check     wns_ns      tns_ns  endpoints
   clk_core slow   setup     -0.542      -1.671         10
   clk_core fast   hold       0.010       0.000          0
   clk_cfg  slow   setup      1.467       0.000          0
   clk_cfg  fast   hold       0.221       0.000          0

The worst path runs from ``read_addr[2]`` (``clk_cfg``) through the register
read mux into ``read_data[21]``, with a 0.69 ns hold delay cell after the
launch flop and three ``sg13g2_buf_1`` of placement's fanout trees. The pin
ECO stage's bypass of hold delay cells on setup paths took that delay cell
out in its first pass.

The pin ECO stage's stop
------------------------

.. code-block:: text

   11_pin_eco_1: -833 cells added, 590 nets rerouted
   [ERROR DRT-0106] Component pin 11_pin_eco_1_antenna_diode_3/X not found.

The detailed router found a net pin that the cell does not have. A copy of
the pass, stopped before its reroute with every net's pins checked against
their cells' masters after each step, found 6 such pins already after the
SRAM output buffers, the first cells that the pass adds (for example
``sram_output_buffer_356910`` pins ``B`` and ``Y`` on ``_076991_`` and
``_077013_``), and 45 before the reroute, 38 of them on the diode above.
The ECO stage's database carries them hidden: read alone it lists none, but
3,000 ``sg13g2_buf_4`` created in a fresh session on it show 4 (``probe_2``
with pins ``B`` and ``Y`` on ``_076991_`` and ``_077013_``, ``probe_5`` on
``_077166_`` and ``u_term_mul.im_save[20]``), against none on the route
stage's database. So nets keep entries of pins whose cell is gone, and a
new cell that takes over the freed entry shows them under its own name.
Copies of the ECO stage stopped after its design repair, hold repair, setup
repair, and diodes with the ``scan_en`` tree, each saved and given the same
3,000 cells, showed none. The entries most likely come from the round's
reroute step (room made by removing fill and decap, legalization, global and
detailed route) or from the stage's last steps. That is not proved, since
3,000 new cells take only some of the freed entries, and it was not traced
further.
The pin ECO stage's own steps remove no cell before the SRAM output
buffers.

Run 027 met the same stop once, with fill added inside an ECO round, and a
name lookup in odb's instance table that never ended; since then the final
stage reads the pin ECO stage's database through DEF, which builds odb's
tables anew (``flow/final.tcl``). The pin ECO stage still reads the ECO
stage's database itself. Reading it through DEF as well, with the global
routes' guides written and read beside it for the incremental global route,
is the fix that follows from this. On the ECO stage's database, read
through DEF with its guides, the incremental global route's estimate ran
and 3,000 new cells showed no stray pin. The pin ECO stage now reads each
pass so (``3489246``). Started again on this run's ECO database at 14:32
UTC, its first pass added its cells (103 diodes among them), rerouted 1,484
nets and went into detailed routing at 14:50 without the stop. The rest of
the stage and everything after it are not part of this record.

The pin ECO stage
-----------------

Read through DEF, the stage ran its four passes without a stop. Each pass
reads the last one's extraction; the figures are each pass's own report at
slow (setup) and fast (hold), on its extraction made after the save:

.. list-table::
   :header-rows: 1

   * - pass (UTC)
     - cells added (fill and decap taken out to make room counted against
       them), nets rerouted
     - setup at slow
     - hold at fast
     - items left open
   * - 1 (15:17 to 16:41)
     - -1,031, 1,484 (103 diodes); then 21 and 4 nets in two antenna rounds
     - -0.304 ns, 29 endpoints
     - +0.038 ns
     - 30 (SRAM pins within their 30% margin)
   * - 2 (16:42 to 17:37)
     - -161, 179; then 2 nets
     - -0.237 ns, 19
     - +0.040 ns
     - 4
   * - 3 (17:38 to 18:37)
     - -53, 47; then 1 net
     - -0.198 ns, 35
     - +0.048 ns
     - 2
   * - 4 (18:38 to 19:19)
     - -72, 62
     - -0.182 ns, 26
     - +0.052 ns
     - 1: ``u_pulse_buffer.u_bank_a0.u_macro/A_CLK`` within its slew margin
       (a clock tap, which the stage leaves to the clock stage)

The stage repairs setup by sizing up and pin swaps only. Each pass's own
estimate after its repair read -0.145, -0.024, +0.007 and -0.048 ns, and the
reroutes gave back 0.13 to 0.21 ns. The worst paths ran through gates of the
kit's only size on heavy wires, which sizing cannot mend: an
``sg13g2_o21ai_1`` driving 440 um of wire (0.10 pF) into
``g_lane[0].u_lane.rate_d[24]``, with 1.53 ns of slew and 1.29 ns of delay
at slow, unchanged through all four passes; and in the phasor loops
``sg13g2_nor2_2``, ``sg13g2_xnor2_1`` and ``sg13g2_a221oi_1`` gates at 0.6 to
0.7 ns of slew on the paths from each lane's ``first`` flag into the
multipliers.

The setup ECO stage
-------------------

``flow/setup_eco.tcl`` reads the pin ECO's result through DEF with its
guides and extraction, puts an ``sg13g2_buf_4`` beside every driver on a
setup path under the 0.2 ns margin whose slew at slow is over 0.6 ns, then
repairs hold and setup as the pin ECO does and reroutes what changed.

Two things were found while it was written, on copies of the pin ECO's
second and third passes:

- The resizer's buffer move could not be used: ``repair_timing`` with
  ``buffer`` in its sequence stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes`` on the guides read from file, as the ECO stage's
  ``repair_design`` had (ECO stage, start 2).
- After ``insert_buffer -net``, the driver drives a new net into the buffer
  and the buffer the old net, and the old net's extraction no longer fits
  it. Without an estimate of both nets the timer read the buffered path
  0.21 ns worse instead of 1.0 ns better, and the repair after it worked on
  false figures. The stage estimates both nets (``est::estimate_parasitic_net``).
  ``insert_buffer`` stopped in the detailed placer with signal 8 when it ran
  after ``est::set_parasitics_src detailed_routing``, so the stage sets that
  after its buffers.

On the third pin ECO pass, 19 drivers were over 0.6 ns on paths under the
margin; their buffers took the estimate from -0.198 to -0.014 ns, and sizing
to +0.040 ns.

On the pin ECO's result, the first pass (19:24 to 19:47 UTC, ``4950df1``)
buffered 14 drivers, the ``sg13g2_o21ai_1`` above among them, sized 7 cells
and swapped pins on 51; its estimate read +0.040 ns, and after its reroute
of 47 nets its own report read -0.005 ns at slow on one endpoint
(``g_lane[1].u_lane.u_phasor_gen.u_c_mul.im_save[46]``, from lane 1's
``first`` flag through an ``sg13g2_a221oi_1`` and ten ``sg13g2_xor2_1``),
hold +0.052 ns at fast. The stage then got its passes, which end when a pass
leaves no negative slack.

At ``aa4b58b`` the stage ran two passes. The first (19:49 to 20:18 UTC)
gave the same figures as the single pass, to the byte in its summary. The
second (20:19 to 20:50 UTC) buffered 3 more drivers (none on a path under
0 ns), sized 9 cells, swapped pins on 39 and rerouted 25 nets; its own
report, on its extraction:

.. code-block:: text

   clock    corner check     wns_ns      tns_ns  endpoints
   clk_core slow   setup      0.014       0.000          0
   clk_core fast   hold       0.052       0.000          0
   clk_core slow   hold       0.179       0.000          0
   clk_cfg  slow   setup      1.216       0.000          0
   clk_cfg  fast   hold       0.191       0.000          0
   clk_cfg  slow   hold       0.888       0.000          0
   instances 133875, cell area 1230983 um2, macro area 1341927 um2, core 4259580 um2, utilization 60.4%

The final stage then stopped in timed fill with ``[ERROR STA-2204]
get_property NULL is not an object``: a path with less than 0.3 ns of slack
now started at an input port (``rst_core_n`` into ``s_ready``, +0.235 ns),
and a port's pin gives no net of its own. Timed fill takes a port's net by
its name since ``fdb3290``.

Sign-off
--------

``make signoff`` at ``fdb3290`` ran from 21:02 UTC and exited with an error
at 22:44; its sign-off command
(21:08 to 22:41) ended in ``SIGNOFF FAIL tdp_top (not signed off): 28
passed; failed: electrical, record; not applicable: frozen, rebuilt, levels,
faults``, and one own check failed:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - sign-off ``electrical``
     - FAIL, 15 of 19: ``u_pulse_buffer.u_bank_a0.u_macro/A_CLK`` at
       0.4889 ns of slew at typical (limit 0.476) and 0.4125 ns at fast
       (limit 0.38), in func and shift; met at slow
   * - sign-off ``slack``, ``corners``
     - PASS: func setup +0.0138 ns at slow
       (``g_lane[0].u_lane.first`` into ``u_term_mul.re_save[54]``),
       +1.805 ns typical, +2.592 ns fast; hold +0.0516 ns at fast
       (``u_bank_a1`` data into ``A_DIN[10]``); shift setup +14.654 ns at
       slow (``scan_en`` to ``scan_out[7]``), hold +0.0516 ns
   * - sign-off ``power``, ``ir``
     - PASS: 124.8 mW at typical in the peak window (6,572,791 to
       6,589,849 ns of the sustained run); static drop VDD 13.32 mV
       (1.11%), VSS 11.61 mV (0.97%) (``runs/031-ir-map.txt``)
   * - sign-off, every other check
     - PASS: lock, design, size, structure, placement, antenna, grid,
       crossings, coverage, bench (16 of 16; the runs took 51 s against
       its guide of 40 s), equiv, parasitics, exceptions, clocks,
       constrained, sdc, macros, gatesim (24 of 24), routing, lvs,
       mutants (survivors 21, 105 and 108, as before), rtl, drc (5,476 s,
       with the fill; density not checked), goals
   * - sign-off ``record``
     - FAIL, 10 of 17: against ``runs/signoff.csv`` from release 1.1's record
       run, power 124.84 mW (118.09), the peak window's start and end (the
       new window), cell area 1.231e6 um2 (1.187e6), wire length 5.215e6 um
       (4.859e6), timed endpoints 33,973 (26,446) and exceptions 1 (2). No
       record run of release 1.2 was made. Sign-off's logic cell count:
       47,755
   * - ``make check-floorplan``, ``clock-report``, ``scan-flush``,
       ``reset-x``, ``antenna-strict``, ``filled-timing-selftest``
     - passed: utilization 52.86% at the start of placement; SRAM clock
       lead 0.417 to 0.545 ns at slow and 0.135 to 0.243 ns at fast; 8
       chains flushed (861 or 862 ``clk_core`` flops, 156 ``clk_cfg``); every
       control output known after reset, ``cfg_bresp[0]`` and
       ``cfg_rresp[0]`` at 0; no gate over the strict antenna reading
   * - ``make filled-timing``
     - FAIL: setup -0.0719 ns at slow with the fill on ``VSS``, from SRAM
       bank a0 into ``u_pulse_buffer.data_a[252]``; hold +0.0366 ns at fast;
       -0.1345 and -0.2967 ns with 5% and 10% more wire capacitance
   * - ``make density-windows``
     - ran (it reports figures and judges none): lowest 800 um windows Activ 35.09%, Metal1 30.82%, Metal2 25.88%, Metal3 25.20%, Metal4 27.44%, **Metal5 22.22%** at (0, 800) um and 22.57% at (0, 1200) um, under the kit's 25%; TopMetal1 40.26%; GatPoly 10.79% (no window rule)
   * - ``make current-density``
     - passed, run by ``make views`` on the sign-off IR result and again by ``make signoff`` after the sign-off command: worst 50.5% of the LEF limit at 1.25 times the load, a VDD Metal1 rail at (1121.7, 865.6) um; VSS 50.2%

Both misses come from one place. Bank a0's clock tap
(``sram_clock_tap_3``, an ``sg13g2_buf_16`` fed from
``clknet_4_3_0_clk_core_regs``) stands at (262.1, 1270.1) um, where the
clock stage put it, 1.83 mm in x plus y from the pin at (1071.5, 251.7) um;
it stood there from the clock stage's database on. Every pin ECO pass listed
the pin within its 30% margin, and the pin ECO stage leaves clock taps to the
clock stage. The worst path with the fill on ``VSS`` starts at bank a0,
whose clock comes over that wire; that the fill's capacitance on this clock
wire is what it lost was not checked path by path.

``make views`` (from 21:52 UTC, beside the sign-off command) wrote the
hand-off views of this layout and passed its checks: 1,048 arcs a corner
within tolerance of flat timing, ``scan_en``'s arcs among them (largest
difference 2.40 ps, ``cfg_rdata[3]`` at slow; no arc over 25.8% of its
tolerance); abstract pins and antenna figures equal to the database's. ``make
ir-map`` wrote ``runs/031-ir-map.txt`` and ``make picture`` the layout
pictures of the README from this run's GDS.

Not run
-------

The release and record runs of the sign-off command, and ``make
views-selftest``. A mend of bank a0's clock tap and a layout after it.

``flow/setup_eco.tcl`` repeats the pin ECO stage's reading of the design
through DEF, its reading of the extraction at each corner and its antenna
rounds (``duplicates`` lists the pair). They were not moved into a shared
procedure, since that would have changed the pin ECO stage's inputs in the
middle of this run.

Stage times (UTC): synthesis to power grid 09:14 to 09:16, global placement
to 09:33, detailed placement to 09:48, clock stage to 10:26, route stage to
10:49, detailed route to 11:44, ECO stage (fourth start) 12:29 to 13:33, pin
ECO stage 15:17 to 19:19 (four passes), setup ECO stage 19:49 to 20:50 (two
passes).
