Run 031: release 1.2 layout, stopped in the pin ECO stage
==========================================================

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
   of the pin ECO stage stopped at its reroute (below), so the run has no
   final database, GDS or sign-off.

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

Not run
-------

The pin ECO stage's further passes, the final stage, the GDS, ``make
signoff``, ``make views`` and the release and record runs. The rebuilt
``scan_en`` tree is timed only on placement estimates (above) and in the
ECO stage's own session; power, static drop and current density in the new
peak window were not measured.

Stage times (UTC): synthesis to power grid 09:14 to 09:16, global placement
to 09:33, detailed placement to 09:48, clock stage to 10:26, route stage to
10:49, detailed route to 11:44, ECO stage (fourth start) 12:29 to 13:33, pin
ECO pass 1 from 13:35 to its stop at 13:50.
