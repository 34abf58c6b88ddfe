Polperro-TDP plan
=================

Polperro-TDP is the small-target detector of the marine radar processor. For
every range cell of a 64-pulse window it evaluates a chirp-z transform at up to
24 chirp rates and 16 zoomed Doppler bins, keeps the rate-Doppler peak of each
cell, and at the end of the window reports the cells that pass an
ordered-statistic threshold across range and a peak-to-mean test. It is one
flat block, ``tdp_top``, in IHP SG13G2 at 120 MHz, with about 31,000 standard
cells and 11 SRAM macros. What is seen at the ports and registers, and the
arithmetic, are specified in the interface note (Polperro-TDP interface).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``tdp_ingest``
     - Accepts one beat per cycle and writes it corner-turned into the
       filling half through two pipeline stages, one placed toward each half.
   * - ``tdp_pulse_buffer``
     - Eight ``tdp_sram_512x64`` in halves A and B. Bank = range cell mod 4,
       word = (cell div 4) x 32 + pulse div 2, word half = pulse mod 2 by the
       bit mask. A beat writes two banks in one cycle. The search reads one
       word (two pulses of one cell) every 8 cycles.
   * - ``tdp_search_ctrl``
     - Hands halves between ingest and search, steps cells, rate passes and
       bin groups, generates the bin seeds, broadcasts samples to the lanes in
       lockstep, shadows the window's configuration and swaps the plane store.
   * - ``tdp_lane`` x ``LANES``
     - One rate on one cell: 16 bins as four groups of four, 64 pulses a bin,
       one complex multiply-accumulate per cycle. Lane ``i`` takes rates
       ``i``, ``i + LANES`` and so on.
   * - ``tdp_phasor_gen``
     - The kernel recursion ``w[n+1] = cmul(w[n], c[n])``,
       ``c[n+1] = cmul(c[n], D)``. Four bins are interleaved, so each loop
       closes in exactly 4 cycles.
   * - ``tdp_cmul``
     - Three-stage complex multiply with round half up, used in the
       recursion, the correlation and the seed generator.
   * - ``tdp_magnitude``
     - Accumulator to 16-bit magnitude.
   * - ``tdp_plane_store``
     - Two ``tdp_sram_512x16``, address = rate x 16 + bin, ping-ponged
       between the lanes and the peak search. Each lane has a four-entry write
       queue drained in turn, and the planes swap after the queues drain.
   * - ``tdp_peak``
     - Peak, mean, indices and neighbour ratios of each cell, written as one
       detector word into ``tdp_sram_64x64``.
   * - ``tdp_threshold``
     - At window end, the ordered-statistic threshold across range and the
       peak-to-mean test, one report beat per detection.
   * - ``tdp_report_out``
     - Registered 64-bit valid/ready output with a skid buffer.
   * - ``tdp_axil_slave``, ``tdp_regs``
     - AXI4-Lite slave on ``clk_cfg``; register file and rate table on
       ``clk_core``.

Throughput
^^^^^^^^^^

A lane spends 64 pulses x 16 bins = 1,024 cycles on one rate of one cell, so a
cell takes ``1024 ceil(R / LANES)`` cycles. At 24 rates and two lanes that is
12,288 cycles, and a window of 64 cells is searched in 786,432 cycles
(6.55 ms). One lane would need 24,576 cycles, twice the cell-time goal, so
``LANES`` is 2 or 3. Rate-pass and bin-group changes cost no cycle,
and at 24 rates neither do cell changes, because two lanes meet 12,288 cycles
with none to spare.

The ingest fills a half in 2,048 cycles (17 us), far inside the search time, so
at full load the second half is full long before the first is released, and
``s_ready`` then stays low until the search of a half ends. The peak load is the
2,048 cycles at the start of a window's search while the next window bursts in:
every lane busy, the ingest writing two banks each cycle, and the peak search
of the previous cell running.

Peak window
^^^^^^^^^^^

The sustained run (``test=sustained``) gives sign-off its power window. It
loads three windows of sea clutter with targets, at 24 rates. Window 1 bursts
in during cell 0 of window 0, the first cell after reset, when no earlier cell
is in its peak search and no window is in detection. The power window is
therefore the burst of window 2, and ``peak_start_ns`` and ``peak_end_ns`` are
its first and last beat. It begins in the cycle in which ``s_ready`` rises at
the end of the search of window 0, and it holds:

- a beat taken in every one of its 2,048 cycles, each written into two banks
  of half A,
- every lane on cell 0 of window 1, from the fourth cycle on,
- the peak search of cell 63 of window 0, from about cycle 17 to cycle 500
  (384 plane reads, then the mean and four neighbour ratios),
- the detection pass of window 0 after it, at about 25 cycles a cell, with
  the report beats of its detected cells. The pass ends about 60 cycles
  after the window.

The bench checks at the ports that a beat is taken in every cycle of the burst
and that the burst begins in the cycle in which ``s_ready`` rises. It checks
that at least one report beat of window 0 falls inside the window. Window 0
carries an extra strong target in cells 10 to 30 for this, because the
detection pass reaches those cells early in the window whatever the seed.
``CELL_COUNT`` and ``CELL_CYCLES``, read on either side of the end of cell 0 of
window 1, show that this cell began no later than cycle 32 of the window and
ran its full cell time without a stall. The run also prints ``WINDOW_COUNT``
as read at the end of the window, which is still 0 while the detection pass
runs.

The peak search and the detection pass cannot be seen at the ports. A report
beat of window 0 needs the detector word of cell 63, so the peak search of
that cell ends before the first such beat. It cannot begin before the last
kernel cycle of the cell, which the measured cell time places no more than 64
cycles before the window, so its 384 plane reads reach at least 320 cycles
into the window. The cycle numbers in the list are for two lanes and were read
once in a simulation with probes inside ``tdp_top``, which the bench does not
contain.

Every power, drop and current-density figure up to run 030 was taken in the
earlier window, the burst of window 1 during cell 0 of window 0, which has no
peak search, detection pass or report beside the lanes and the ingest. Run
031's sign-off measured the present window: 124.8 mW at the typical corner
(118.1 mW in the earlier window in run 028), with a static drop of 1.11% on
VDD and 0.97% on VSS. The worst current density at 1.25 times
that load was 50.5% of the LEF limit.

Lane counts
^^^^^^^^^^^

The block is built with two lanes, and ``tdp_top`` accepts ``LANES`` from 1
to 3. Any other value stops elaboration at a ``$fatal`` in a generate branch
at the end of ``tdp_top``. The branch is empty at an accepted count, so it
leaves the two-lane netlist as it was. ``make lanes-selftest`` shows that
Yosys and Verilator refuse 0 and 4 with the check's message and take 1 to 3.

Sign-off runs the bench at the default count only. ``make lanes`` builds the
bench once for each of one and three lanes, with ``TDP_LANES`` defined so that
the bench sets ``LANES`` of its ``tdp_top``, and runs all 12 runs. The bench
reads the lane count from ``ID`` and derives every expected cell time from
it. ``make lanes`` and ``tb/run_bench.sh`` ran on commit ``37ce4ac``:

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - lanes
     - command
     - runs passed
     - ``cell_cycles`` at 24 rates
   * - 1
     - ``make lanes``
     - 12 of 12
     - 24,576
   * - 2
     - ``tb/run_bench.sh``
     - 12 of 12
     - 12,288
   * - 3
     - ``make lanes``
     - 12 of 12
     - 8,192

Mutant 108 of the sign-off draw was also put into a copy of the RTL by hand
(``read_take`` inverted as the load condition of ``read_addr`` in
``tdp_axil_slave``). The mutant loads ``read_addr`` in every ``clk_cfg``
cycle except that of the handshake, so an address that the master puts up
after the handshake reaches the register file two cycles later. A write and
the rate-table fetch of three lanes hold a read that long, and the read then
returns the wrong register. At three lanes ``test=rates`` and
``test=backpressure`` fail on it. With two lanes the read is held for three
``clk_core`` edges at most, one too few, so the mutant passes all 12 runs,
and sign-off, whose mutants use the two-lane bench alone, still counts it as
a survivor.

Memory timing
^^^^^^^^^^^^^

The 512x64 SRAM gives read data 6.42 to 6.60 ns after its clock at the slow
corner, 6.93 ns with 5% OCV. With 0.25 ns of uncertainty and about 0.1 ns of
flop setup, a capture flop at the macro pins on a common clock leaves

    8.333 - 0.25 - 6.93 - 0.10 = 1.05 ns

for the wire from the pins to the flop and clock skew. The SRAMs are clocked 0.3 to
0.6 ns ahead of the logic flops, which raises this to 1.35 to 1.65 ns, and put
the capture flop at the pins with no logic in front. The same offset helps the
SRAM input hold times (0.85 ns address and 1.05 ns data at slow, 0.34 and
0.41 ns at fast); delay cells make up the rest. Address, data and mask come
straight from flops in the pin channel.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - clock
     - func
     - shift
     - notes
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - setup uncertainty 0.25 ns, hold 0.05 ns
   * - ``clk_cfg``
     - 16.667 ns
     - 40 ns
     - divided from the ``clk_core`` source (by 2 in func, in phase in
       shift); setup uncertainty 0.5 ns, hold 0.05 ns; source latency 0 to
       0.5 ns

``clk_cfg`` is divided from the same source as ``clk_core`` and is synchronous
to it. Paths between the two are timed as ordinary single-cycle paths at the
``clk_core`` edge spacing. There is no synchronizer and no asynchronous input.
The chip must deliver the ``clk_cfg`` edge 0 to 0.5 ns after the coincident
``clk_core`` edge at the block's pins, and the SDC models this as source
latency in both modes. The two trees are balanced against each other.

Each lane's phasor loop runs on the gated clock of its own clock gate, which
the tree builder hangs on the branch that also feeds the SRAMs, about
0.45 ns ahead of the register tree at slow. Paths into the loop (pulse-0
flag, seed, rate) lose that skew and paths out of it gain it. After the
first setup repair, the clock stage puts ``sg13g2_buf_8`` buffers ahead of
each loop's gate until the worst path in and the worst path out differ by
less than 0.15 ns, then repairs setup again (run 030: 3 buffers in lane 0, 1
in lane 1).

The last setup paths are chains of a dozen ``sg13g2_xor2_1`` in the lanes'
multipliers, where the kit has no larger size: the setup ECO stage's sizing
and pin swaps trade one branch of such a tree against another, and its passes
did not converge (run 034). The registers at their ends start paths with
2.4 ns or more to spare. The useful skew ECO stage (``flow/skew_eco.tcl``)
therefore delays the clock of each register under 0.10 ns of setup at slow
by one to three ``sg13g2_buf_1`` at its clock pin, one a round, while the
register keeps 0.05 ns of hold at both corners, 0.3 ns of setup on the
paths that it starts, and 0.15 ns of slew at its clock pin, on the stage's
own timing before the reroute. Registers on
port paths are left alone, since sign-off holds them to the mean clock
arrival. In run 035 it delayed 10 registers with 15 buffers and took setup
at slow from -0.055 to +0.103 ns; hold at fast went from +0.052 to +0.042 ns,
under that floor, on ``read_data[18]``, whose buffers the reroute put 25 and
36 um apart.

The divider lies outside the block, so the SDC declares ``clk_cfg`` on its
port as a clock of its own at exactly twice the ``clk_core`` period, with its
first edge on a ``clk_core`` edge. Sign-off does not accept a source latency
on a generated clock, and the 0 to 0.5 ns lag must be timed. The sign-off
configuration names the two clocks as related, so paths between them are
timed as synchronous paths and not counted as crossings.

Timing must hold at slow (1.08 V, 125 C) with 5% OCV, and at fast
(1.32 V, -40 C). The block is flat, so the flat timing of the block is its
sign-off timing.

Both resets are synchronous, registered at the pin and distributed by a
pipeline. Their behaviour alone and their minimum lengths are in the interface
note (Resets).

Scan is full mux-D scan with ``sg13g2_sdfrbp_1``, eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, none mixing the two clock domains,
lengths balanced within a domain and stitched by location after placement.
``scan_en`` opens every clock gate and forces every SRAM ``A_MEN`` low. In
``func`` it is 0 by case analysis. In ``shift`` it is left free, so that the
mode times shift and capture at the 40 ns test clock, and ``scan_en`` itself
against its budget of 10 ns, since it changes between the last shift edge and
the capture edge.

Placement's repair builds the 6,320 loads of ``scan_en`` as chains of
``sg13g2_buf_1`` up to 101 deep, about 40 ns at slow. The ECO stage therefore
removes that tree and builds one with at most eight loads a buffer, by
recursive median cuts, with each buffer at the centre of its loads. The
channel buffers of global placement stay as roots of their channels' trees,
and two delay cells at the pin keep every load about 0.5 ns past the mean
clock arrival at fast, so that hold needs no delay at the leaves. From the
ECO stage on the flow times ``scan_en`` as sign-off's shift mode does.

Floorplan
---------

The kit's SRAMs have all their pins on one long edge, and the 512x64 macro is
784.48 um wide and 191.34 um tall. The macros are

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - 1,200,798
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 2
     - 236.80 x 191.34
     - 90,620
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - 50,489
   * - total
     - 11
     -
     - 1,341,907

The core is a rectangle twice as tall as it is wide, sized for 53%
utilization (standard-cell and macro area over core area at the start of
placement). The plan took about 0.7 mm2 of cells, for a core of
``(0.70 + 1.34) / 0.53 = 3.85 mm2``. Synthesis with scan gave 0.91 mm2, so the
core is ``(0.92 + 1.34) / 0.53 = 4.26 mm2``, or 1,460 x 2,918 um. The floorplan
script computes the outline from the synthesized netlist, and the outline is
fixed at RTL freeze (below).

* The eight pulse-buffer SRAMs form a column along the east edge, half A in
  the south and half B in the north. Each half is two facing pairs, the lower
  macro mirrored so that its pins face up, with a pin channel between the
  macros of a pair. The channels open to the west. The floorplan script sizes
  a channel from the pair's used pins against the horizontal tracks of
  Metal3 and Metal5, with 20% to spare, which gives 155 um for 410 pins. A
  pair is then ``2 x 191.34 + 155 = 538`` um tall, so a half with a 40 um gap
  between its pairs takes about 1,116 um.
* The plane-store and detector SRAMs sit in a middle band between the halves,
  unrotated like the pulse buffer. The detector SRAM lies flat across the east
  column over half A with its pins up, and the two plane-store SRAMs sit side
  by side on the east edge under half B with their pins down. Both pin
  channels open west. The band is what the halves leave, 674 um of the
  2,918 um core, and the rest of the column's width in it is kept free of
  cells.
* The west strip, ``1,460 - 784 - 20 = 656`` um wide, holds the logic and
  keeps that width from end to end. The I/O registers lie along the west
  pins, and the lanes, peak search and threshold at mid-height beside the
  band. The ingest write pipelines run north and south to the pair channels,
  each stage under 1.4 mm.
* Every macro has a halo of at least 20 um, and no standard cell lies over a
  macro.

A middle-band SRAM turned to face west would be 784 um tall, and the east
column would then need 2,835 um against a 2,780 um core, so the middle band
stays unrotated.

Until run 007 the plane store sat in the strip at mid-height and narrowed it
to 388 um, and the global route overflowed there (run 008).

The global placer is kept out of the pair channels and the middle-band channels,
and each macro's pin registers and ties are then placed beside their pins in
its channel, so that only the nets of a whole half pass through the channel
mouths (run 004).

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit ``e381677``, after the change that run 004 called
for. At 53.0% utilization at the start of placement it gives this outline,
which is now fixed:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - area
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 1,479.84
     - 3,039.12
     - 4.497
   * - core
     - 1,459.68
     - 2,918.16
     - 4.260

A later change of the RTL needs a reason from a report, a review or a failing
test, and is recorded in ``runs/``. The floorplan builds this outline as it
stands. Synthesis without state recoding (run 006) fills it to 53.48% at the
start of placement, which the floorplan check holds to 53% +/- 1.

Changes after the freeze:

- run 009: the lanes' pulse-0 flag (``first``) comes from a register of its
  own in the search control, beside ``pulse``, in place of a compare of
  ``pulse`` in each lane. In run 008's sign-off 507 of the 754 setup misses at
  slow ran from the pulse register through that compare into the seed selects
  of the phasor multipliers (``runs/009-detour-estimates.rst``).
- run 022: each lane has its own copy of that register, and synthesis keeps
  the copies apart (``flow/synth.tcl``, kept registers). Timed with the kit's
  Liberty on run 021's layout, the four setup misses at slow (worst
  -0.071 ns) all ran from the one register 1.2 mm across the block to lane
  1's multipliers, through nine buffers that took 1.58 ns
  (``runs/022-kit-liberty.rst``).
- commit ``c94d391``: elaboration stops on ``LANES`` outside 1 to 3 (Lane
  counts). The check adds no logic, and the Yosys netlist of
  ``flow/synth.tcl`` at two lanes is byte-identical to the one before it.

Pins
^^^^

Every wide interface is on the west edge, in the hub's order from north to
south: AXI4-Lite, report stream, ``clk_cfg``, ``clk_core``, sample stream.
Bits run in ascending order southward. Reset and scan are on the south edge.
Signals route on Metal1 to Metal5.

Power grid
----------

The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps; TopMetal2 belongs to the chip. Over the SRAMs the Metal5 straps cross
their ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. Each rail enters at
six taps from the chip's TopMetal2 straps, at x = W/6, W/2 and 5W/6 on the
north and south edges. A TopMetal1 bus along each of these edges spreads the
tap current into the straps. The VDD and VSS buses are concentric, so the
straps of the outer rail cross the inner bus on Metal5 jumpers with TopVia1
arrays, sized at four times the current-density minimum so that they take at
most 3 mV.

The static IR drop limit is 2% per rail at 1.25 times the peak power. Drop
scales with current, so the limit at the measured peak power is 1.6%
(19.2 mV at 1.2 V). Likewise the current density in every rail, strap and via
must stay under ``70% / 1.25 = 56%`` of the LEF limit at the measured power.
The estimate is about 100 mW at peak. The worst drop is at the lanes in mid-block,
about 1.4 mm from both tap rows. A TopMetal1 strap fed from both ends drops
``I R / 8`` for a uniform load, so about 100 um of TopMetal1 width per rail is
needed, most of it over the west logic strip where the current is drawn. The
19.2 mV are split as 11 mV in the TopMetal1 straps, 3 mV in the edge buses and
jumpers, and 5 mV in the Metal5 straps, via stacks and Metal1 rails.

Decoupling capacitance
----------------------

In the power window of run 026 (``test=sustained``, sign-off's power at the
typical corner, in the earlier window named under Peak window) the block
draws 117.2 mW, 36.4 mW of it in the clock network. Per ``clk_core`` cycle
that is ``Q = P / (V f) = 0.814 nC``, and the clock network's share,
0.253 nC, is drawn in the few hundred picoseconds after each rising edge,
faster than the chip's supply can follow. The decap is sized so that this
charge alone would droop the local supply by no more than 10% of 1.2 V:

    C = 0.253 nC / 0.12 V = 2.1 nF

The capacitance of idle logic and of the SRAM arrays adds to this and is not
counted. The rest of the cycle's charge is drawn over the period, and the
grid carries it within the static drop limit above.

The kit's ``sg13g2_decap_8`` holds 35.5 fF and ``sg13g2_decap_4`` 17.9 fF
(its SPICE models at the typical corner and 1.2 V, from the AC current at
100 MHz), about 2.8 fF per um2. So 2.1 nF takes about 59,000 decap_8, some
0.75 mm2, or 64% of the 1.17 mm2 that fill cells took in run 026. Their
leakage in Liberty is 0.79 nW a decap_8 at typical, about 47 uW in all.

The route stage places the decap before detailed routing, in free sites only,
so no cell and no global route moves:

- first where the flow's own drop analysis of VDD is deepest
  (``insert_decap``), up to 2.1 nF less 0.17 nF,
- then two decap_8 beside each clock tree buffer, where room is left,
- then every free site within 40 um of an SRAM, which is its 20 um halo and
  20 um beyond, along the ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins' ends.

Fill cells take the remaining sites.

Spare cells
-----------

Metal-only ECOs need gates already on the die. Spare cells are added at about
1% of the logic: sign-off counted 47,662 logic cells in run 026, which gives
476, and groups of 13 give 34 groups or 442 cells (0.93%). A group follows
the netlist's most used functions (run 026's final netlist: ``xnor2``
6,096, ``nand2`` 4,735, ``nor2`` 3,760, ``a22oi`` 3,641, ``a21oi`` 3,443,
``inv`` 3,299, ``o21ai`` 2,957):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - per group
     - use
   * - ``sg13g2_nand2_1``
     - 2
     - gate, or an inverter with both inputs joined
   * - ``sg13g2_nor2_1``
     - 2
     - gate
   * - ``sg13g2_inv_1``
     - 2
     - inversion, polarity fixes
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``sg13g2_xnor2_1``
     - 1
     - compare and parity
   * - ``sg13g2_mux2_1``
     - 1
     - select
   * - ``sg13g2_buf_8``
     - 1
     - strong buffer for a long or heavy net
   * - ``sg13g2_dfrbp_1``
     - 1
     - reset flop

Thirty groups lie on a grid of 3 columns by 10 rows over the logic strip,
at pitches of 218 um across and 292 um up, so that every cell of the strip
lies within 109 + 146 = 255 um of a group. On the extracted wires of runs
025 and 026 a clock tap's wire took about 0.05 ns per mm, so such a
connection adds some 13 ps. The other four groups lie at the mouths of the
four pulse buffer pair channels, 15 um inside each, for the bank registers
there. Every spare has its own ``sg13g2_tielo`` that holds its inputs low
(the flop's data and reset too, so it stays in reset), its outputs are left
open, the flop's clock is a sink of the ``clk_core`` tree, because sign-off
fails a register that no clock reaches, and the cells are named ``spare_GG_KIND_N`` with their ties
``spare_GG_KIND_N_tie``. The gates and ties are ``dont_touch``, while the
flops are not, because the tree builder stops on a ``dont_touch`` register.
The spares are created after global placement and scan stitching, so they
are on no chain.

Fill
----

The block is handed over filled, so that the chip fills only outside its
outline. Floating metal fill covers Metal1 to Metal5 and TopMetal1 and is
written into the final database as fill shapes (``flow/fill.tcl``, in the
final stage), so that the DEF, the GDS and sign-off's routing trace carry it.
TopMetal2 belongs to the chip and gets none.

The shapes are the flow platform's fill shapes (2 x 5 um on the vertical
layers, 5 x 2 um on the horizontal ones, 10 x 5 um on TopMetal1). In the
logic these find almost no room between the wires, so shapes of 5 x 1, 2 x 1
and 1 x 1 um along each layer's direction are added, down to the kit's 1 um
minimum width of fill. Fill shapes stand 0.6 um apart (the kit's minimum is
0.42 um) and keep the kit's 0.42 um of fill spacing from the block's edge,
and TopMetal1 fill keeps 3 um, so that the chip's metal may meet the outline.

The fill next to the wires of the paths with least setup margin costs the
block most of that margin: with fill at 0.5 to 2 um from every wire and
joined to ``VSS``, run 028's worst path at slow lost 0.078 ns. So the fill is
timed. After ``density_fill``, every fill shape within 2 um of a wire of a
net on a setup path with less than 0.3 ns of slack at slow is taken away
again, and on the layers above and below within 1 um. The slack comes from
the setup ECO stage's extraction at sign-off's slow corner. On run 028's
database this took away 57,321 of 617,409 fill shapes around 1,326
nets, and the worst path with the fill on ``VSS`` read +0.051 ns against
+0.063 ns without fill. The wires of the 11 SRAM clock taps are kept clear
the same way, since their slew sets each SRAM's access time: on run 031's
layout, bank a0's clock pin went from 0.586 ns of slew at slow without fill
to 0.710 ns with the fill on ``VSS``, and its path into
``u_pulse_buffer.data_a[252]`` from +0.040 to -0.072 ns; with the tap wires
kept clear, a fill of the same database read 0.624 ns and -0.002 ns there.
The setup ECO stage runs another pass while setup at slow is under 0.04 ns,
an allowance for the fill (run 031's worst path lost 0.014 ns to it).

The spacing of fill to every other wire bounds the coupling that the rest of
the fill adds. Each layer keeps the widest spacing at which its emptiest
800 um window still reaches 26%, one point over the kit's 25% minimum to
allow for the changes of layout between runs, after the timed fill has been
taken away. The spacings were filled on run 028's database and each window
measured as the unfilled GDS's density plus the fill that falls in it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - unfilled lowest window
     - spacing to metal (um)
     - lowest window, timed fill
     - next wider spacing
   * - Metal1
     - 23.41%
     - 3.0
     - 30.88%
     - (widest measured)
   * - Metal2
     - 13.15%
     - 0.5
     - 26.31%
     - 0.6: 24.80%
   * - Metal3
     - 13.46%
     - 0.5
     - 26.86%
     - 0.6: 25.68%
   * - Metal4
     - 18.51%
     - 0.8
     - 27.11%
     - 1.0: 25.87%
   * - Metal5
     - 8.33%
     - 2.0 (1.0 since run 032, below)
     - 26.40%
     - 3.0: 23.42% before the timed fill
   * - TopMetal1
     - 4.00%
     - 4.9
     - 40.38%
     - the platform's spacing

Metal2 and Metal3 carry most of the logic's routing, so their fill comes
within 0.5 um of the wires that have margin, about one routing track. Metal4
and Metal5 run over the SRAMs, whose own layout reaches Metal4, so fill on
Metal5 covers the SRAM column as well.

A spacing chosen on one database does not hold the windows of the next: in
run 031 two Metal5 windows at the west edge ended at 22.22% and 22.57%. So
the final stage also keeps a window floor (``flow/fill.tcl``). Before fill,
the setup ECO stage's DEF is streamed with the cells' and SRAMs' own layout
and each metal layer's density is measured in the check's windows, to
within 20 um of their edges (``scripts/window_density.py``). Each window's
fill is added to that, and where a window stays under 26%, the shapes that
the timed fill would take away in it are kept, those of the nets with most
slack first, until it reaches 26%. Fill on run 031's setup ECO database
gave these lowest windows, read on the filled GDS by the same measure:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Metal5 spacing to metal (um)
     - lowest Metal5 window
     - timed fill shapes kept, all layers
     - lowest Metal2 and Metal3 windows
   * - 2.0
     - 25.44%, with every timed shape of the window kept
     - 7,428
     - 26.00%, 26.00%
   * - 1.5
     - 26.00%
     - 4,111
     - 26.00%, 26.00%
   * - 1.0
     - 28.89%, none kept on Metal5
     - 2,378
     - 26.00%, 26.00%

Metal5 therefore keeps 1.0 um from other metal. The fill it gains lies at
least 1 um from wires with 0.3 ns of slack or more, since the timed fill
still clears 2 um around the wires of the paths under that.

Activ fill goes into the GDS alone, since the database has no Activ layer:
squares of the kit's fill size of 3.4 um at its 1.6 um spacing, wherever no
cell or macro stands, 1.1 um (the largest of the kit's spacings of Activ fill
to contacts, poly, n-well and transistors) from every cell and macro outline
and from the block's edge. That is the die margin and the open band of the
SRAM column. GatPoly gets no fill, because its density is 19.9% against the
kit's global minimum of 15% and no window rule applies to it.

Sign-off's extraction does not read fill shapes, so the block is also timed
with every fill shape joined to VSS, which bounds the effect of floating
fill from above (``make filled-timing``, Timing with the fill in the
integration notes).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - budget
   * - cell time at 24 rates, 2 lanes
     - at most 12,288 cycles
   * - placed timing, slow corner, with scan, gates, OCV, uncertainty
     - within 5% of the period (clk_core WNS no worse than -0.42 ns) before
       the RTL is frozen
   * - phasor loop
     - exactly 4 cycles, including the complex multiply and rounding
   * - SRAM read
     - flop at the pin, SRAM clock 0.3 to 0.6 ns early
   * - ingest write path
     - two pipeline stages, each under 1.4 mm
   * - IR drop at peak power
     - 1.6% per rail (11 mV straps, 3 mV buses and jumpers, 5 mV local)
   * - ``clk_cfg`` against ``clk_core`` at the pins
     - 0 to 0.5 ns lag, as source latency
   * - current density at peak power
     - 56% of the LEF limit
   * - cells
     - about 31,000 (ceiling 62,000)
