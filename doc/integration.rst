Polperro-TDP integration notes
==============================

``tdp_top`` is delivered as a flat hard block with all its signal pins on
Metal3 and Metal4, its supply pins on TopMetal1, and TopMetal2 left to the
chip. These notes give what the chip needs to place, feed, clock and time
it. Port functions and budgets are in the interface note (Ports), and the
clock and floorplan plan is in the plan.

Views
-----

``make views`` writes the hand-off set into ``build/tdp_top/views/`` from
the final database, after ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``tdp_top.gds``
     - final layout, SRAM and standard-cell masters included
   * - ``tdp_top.odb``
     - routed OpenROAD database
   * - ``tdp_top.lef``
     - abstract, every used layer blocked over the block, with the gate and
       diffusion areas on each signal pin
   * - ``tdp_top.v``, ``tdp_top_pg.v``
     - netlist without physical-only cells, and with supplies and all cells
   * - ``tdp_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, each
       written in an OpenROAD session of its own with one corner loaded
   * - ``tdp_top_slow_early.lib``, ``_typ_early.lib``, ``_fast_early.lib``
     - the same models with each clock-to-output and input-to-output table
       moved to the early figure, for the chip's min analysis
   * - ``tdp_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics, capacitance 12% high at slow and 12% low at
       fast
   * - ``tdp_top_func.sdc``, ``tdp_top_shift.sdc``
     - block constraints of each mode
   * - ``ir_drop.VDD.txt``, ``ir_drop.VSS.txt``
     - static drop map at 1.25 times the peak load
   * - ``current_density.rpt``
     - worst current density of each grid layer and via at 1.25 times the
       peak load

The timing models are written without input drivers, output loads or
source latency, so the chip applies its own drivers, loads and clock
arrival. They contain the block's clock insertion delay. Their delay arcs
and clock tree paths are nominal, and the chip derates them as it derates
its own cells (5% at sign-off). Their setup and hold arcs already carry the
block's 5% OCV, because a chip's derates never reach a check arc. A chip in
OpenSTA reads each corner as ``read_liberty -max tdp_top_slow.lib`` and
``read_liberty -min tdp_top_slow_early.lib``. They, the flow and sign-off all
time the standard cells with the kit's Liberty in ``libs.ref`` (revision
0.1.4). The copy of revision 0.1.3 in the OpenROAD flow scripts' platform has
the same delay tables but narrower pin capacitance ranges, and reads setup
up to 0.2 ns more optimistic on the lanes' long paths (run 022 record). A chip
that times the block with that copy sees more slack than was signed off.

The models are written from the func constraints with ``scan_en`` left
free, so one model of each corner serves both modes:

- ``scan_en`` has setup and hold arcs to ``clk_core`` and ``clk_cfg``, taken
  over every scan enable, clock gate test enable and SRAM ``A_MEN`` that it
  reaches.
- ``scan_in[7:0]`` have setup and hold arcs, and ``scan_out[7:0]`` have
  clock-to-output arcs, through the chains (chain 7 on ``clk_cfg``).
- ``scan_en`` has a combinational arc to each ``scan_out``, through the AND
  that holds the pin low in func.

In its functional mode the chip holds ``scan_en`` at 0, as the block's func
constraints do, so no path starts there. The functional arcs are the worst
over both values of ``scan_en``. Leaving it free only adds paths and enables
the kit's scan flop arcs that are conditional on ``SCE``, so no arc can be
less pessimistic than with ``scan_en`` held at 0.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` holds every arc of each model to flat timing of the final
database at the same corner. The flat side runs in an OpenROAD session with
one corner's kit Liberty, the view's own SPEF of that corner and the func
constraints with their derates and 20 fF loads, but with ``scan_en`` free,
no input drivers, zero source latency and zero port delays. The model side
reads the model and its early view alone in sta, with the hand-off SDC's
output loads, and applies the SDC's derates to the delay arcs only. The flat
figures are defined as ``write_timing_model`` builds the arcs:

- setup of an input, per data edge and clock: the largest over the registers
  it reaches of the late data delay from the pin, less the early clock delay
  from the clock pin to the register, plus the library setup time
- hold: the largest over the registers of the late clock delay less the
  early data delay, plus the library hold time
- clock to output, per output edge: the late and the early arrival at the
  output pin of a path launched by a register, read against the model's
  table at the 20 fF load. Paths from inputs are left out, as the model
  leaves them out.
- input to output, per output edge: the largest (late) and the smallest
  (early) delay from the input pin to the output pin, read against the
  model's table at the 20 fF load (``scan_en`` to each ``scan_out``)
- insertion delay of each clock pin, per edge: the earliest early and the
  latest late arrival at a register or SRAM clock pin

Each model must carry an arc for every flat figure and the other way round.
A port with no arc must also have no flat path and be held constant in func
or connect to nothing. These are ``cfg_bresp[0]`` and ``cfg_rresp[0]``
(constant) and ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` (unconnected).

The tolerance is 1 ps for setup, hold and insertion delay. Both sides take
these from the same delays at zero input slew, so only the file's
five-decimal rounding separates them. The check arcs are also written from
the same derated paths (see below), so for them the comparison holds the
written file to flat timing, not the method. A clock-to-output or
input-to-output arc gets three terms:

- 1 ps for rounding
- the error of linear interpolation in its load table, times the derate.
  The chip's load (20 fF and the pin's own capacitance) lies between two
  index points h apart (h is 22.4 fF, 15.6 fF or 92.6 fF, by the output's
  driver), where interpolation misses by at most h^2/8 times the table's
  curvature. The curvature is the larger second difference of the two point
  triples that hold the interval.
- the late delay of the wire from the output's driver to its pin, 1.0 to
  5.8 ps at slow. The model lumps the chip's load onto the driver, while flat timing
  puts it behind that wire's resistance.

That gives 2.8 to 11.4 ps an arc in run 026, and no difference reached a
quarter of its arc's tolerance. The check fails on any arc outside its
tolerance, on an arc that is missing on either side, and on a file or report
line that it cannot read.

The check compared run 026's database and its SPEF of each corner with the models
that run 026 wrote, and with models written again from the same database by
the present ``views.tcl``. Every corner has 274 setup, 274 hold, 210 late,
210 early and 8 insertion arcs. The figures are the worst difference, model
minus flat, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - arcs
     - slow, run 026
     - slow, now
     - typ, run 026
     - typ, now
     - fast, run 026
     - fast, now
   * - setup
     - -339.0
     - 0.0
     - -207.1
     - 0.0
     - -136.0
     - 0.0
   * - hold
     - -319.5
     - 0.0
     - -195.7
     - 0.0
     - -129.0
     - 0.0
   * - clock to output, late
     - +117.6
     - -1.5
     - +73.4
     - -1.5
     - +50.2
     - -1.6
   * - clock to output, early
     - +150.3
     - -1.3
     - +98.9
     - -1.4
     - +69.4
     - -1.4
   * - insertion delay
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - clock-to-output tolerance
     - 3.7 to 11.4
     - 3.7 to 11.4
     - 3.1 to 9.3
     - 3.1 to 9.3
     - 2.8 to 8.0
     - 2.8 to 8.0

Run 026's models missed at every arc but the insertion delays, for three
causes in how they were written. Each is now fixed in ``views.tcl``:

- ``write_timing_model`` sets the derates aside, so the setup and hold arcs
  had no OCV and were optimistic by 0.12 to 0.34 ns at slow and 0.05 to
  0.14 ns at fast. They are now taken again from the block's derated paths
  in the same session.
- It bases each load table on the delay at the constrained 20 fF, so the
  chip's own load came on top of it (23 to 118 ps at slow). The view session
  now leaves ``set_load`` out, as it leaves ``set_driving_cell`` out.
- It keeps only the late arrival at each output. The kit's pin capacitance
  ranges make the early arrival 38 to 71 ps shorter at slow and 21 to 47 ps
  at fast, at the same edge. The early views carry it.

The views that ``make views`` wrote from run 035's database, the signed-off
release 1.2 layout, pass the check at every corner, 1,048 arcs a corner,
``scan_en``'s own and its arcs to ``scan_out[7:0]`` among them. Among the
five arcs of each kind with least margin that ``timing.log`` lists, the
largest difference is 1.12 ps (``scan_en`` to ``scan_out[1]``, against a
tolerance of 4.38 ps), and no arc there used more than 25.6% of its
tolerance.

No corner took another corner's delays. ``timing_CORNER.rpt`` in the views
folder lists every arc with both figures, and ``timing.log`` the five arcs
of each kind at each corner with the least margin left.

Placement and pins
------------------

The block is 1,479.84 um by 3,039.12 um and is placed unrotated (R0), so
that its wide interfaces face west. Every wide interface is on the west
edge on Metal3, in the hub's order from north to south: AXI4-Lite, report
stream, ``clk_cfg``, ``clk_core``, sample stream. Resets and scan are on the
south edge on Metal4. Metal1 to TopMetal1 are blocked over the whole block,
so chip routing crosses it on TopMetal2 only.

Antenna data at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each signal pin of the abstract carries the antenna figures of its net
inside the block, so a chip router or antenna check that reads only the LEF
sees the gates and diffusion behind the pin. ``ANTENNAGATEAREA`` is the sum
of the gate areas of the cell pins on the net, and ``ANTENNADIFFAREA`` the
sum of their diffusion areas: the driver on an output, and the
``sg13g2_antennanp`` diodes on an input that has them. Both are summed from
the final database's nets and the kit's cell and SRAM LEFs in ``libs.ref``
each time the abstract is written. A kit pin that gives its area on more
than one layer counts once, at its largest figure. No block pin's net
reaches an SRAM. The views check sums the figures again from the database
and fails on a difference over 1e-4 um2, on a missing figure and on a
figure on a pin whose net has none.

Written from run 035's final database, the abstract gives these gate
areas, each input driving one gate inside the block (two for ``clk_core``):

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - ``ANTENNAGATEAREA``
     - inputs
     - pins
   * - 0.1092 um2
     - 136
     - every other connected input: the AXI4-Lite and sample stream inputs,
       ``r_ready``, both resets, ``scan_en``, ``scan_in[0]`` to ``[4]`` and
       ``[7]``
   * - 0.3146 um2
     - 3
     - ``clk_cfg``, ``scan_in[5]`` and ``[6]``
   * - 2.9016 um2
     - 1
     - ``clk_core`` (two ``sg13g2_buf_16``)

9 inputs have a diode at their load, placed by the block's own antenna
repair, and carry ``ANTENNADIFFAREA`` 2.0154 um2 (``cfg_bready``,
``cfg_wdata[1]``, ``[2]``, ``[6]``, ``[8]``, ``[15]``, ``[16]`` and ``[18]``,
``rst_core_n``). The other 131 connected inputs have no diffusion on their
net. ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]``
connect to nothing and carry no figure. Every output carries its driver's
diffusion: 1.4136 um2 from an ``sg13g2_buf_4`` (76 pins), 0.6772 um2 from an
``sg13g2_dlygate4sd3_1`` (37) and 0.2992 um2 from a tie cell
(``cfg_bresp[0]``, ``cfg_rresp[0]``). No output has a gate on its net.

The abstract gives no ``ANTENNAPARTIALMETALAREA``, so a check on the
abstract leaves out the block's own wire to each gate. At the kit's ratio of
200, a 0.1092 um2 gate takes about 22 um2 of metal on one layer, that wire
included. The chip should put a diode beside each input pin without one
that it reaches through a higher layer than the pin's, or check antennas on
the merged GDS with the kit's deck, which sees the block's wires and gates.

Power
-----

Each rail has six tap squares of 10 um on TopMetal1, at x = W/6, W/2 and
5W/6 on the north and south edge buses. The chip's TopMetal2 straps must
land on every one of them with a TopVia2 array. The block was judged with
current entering at exactly these twelve points.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - south taps, centre (um)
     - north taps, centre (um)
   * - VDD
     - (246.64, 14.00), (739.92, 14.00), (1233.20, 14.00)
     - (246.64, 3025.12), (739.92, 3025.12), (1233.20, 3025.12)
   * - VSS
     - (246.64, 40.00), (739.92, 40.00), (1233.20, 40.00)
     - (246.64, 2999.12), (739.92, 2999.12), (1233.20, 2999.12)

Run 035's sign-off measured 124.71 mW at the typical corner in the
sustained run's peak window (plan, Peak window): window 2's burst at the
start of window 1's search, with window 0's last peak search, detection pass
and report beats beside the lanes and the ingest. The 1.84 nF of decap and
442 spare cells are in place. The block's own static drop at that load was
1.18% on VDD (14.15 mV) and 1.00% on VSS (11.97 mV), so 1.47% and 1.25% at
1.25 times the load (drop scales with the current), against the
specification's 2% per rail at 1.25 times (``runs/035-ir-map.txt``). The
chip's drop in its TopMetal2 straps and bumps adds to these, so the chip has
0.53% of VDD and 0.75% of VSS left for them at 1.25 times the peak.
The worst current density at 1.25 times the load was 52.6% of the LEF limit,
on a VDD Metal1 rail at (1121.7, 865.6) um, and 45.9% on VSS (``make
current-density``, run 035).

The earlier window (run 030 and before), the burst of window 1 during the
first cell after reset, measured 118.1 mW in run 028.

The decap leaks 44.8 uW at typical (Liberty), within the power above.
It lies first where the block's drop is deepest, then beside the clock
buffers and along the SRAMs (plan, Decoupling capacitance); the chip's own
decap around the block is not counted in it.

Fill and density
----------------

The block is filled. Floating fill covers Metal1 to Metal5 and TopMetal1 on
the kit's filler layers (datatype 22), it is drawn in the block's top cell,
and it is part of the final database (``FILLS`` in its DEF), so the routing
trace, DRC and LVS of sign-off read it. Activ fill squares stand wherever no
cell or macro does, in the GDS only. TopMetal2 over the block, and its
fill, are the chip's. The shapes and spacings are derived in the plan
(Fill); fill keeps 0.42 um (3 um on TopMetal1) from the block's edge, and
1.1 um for Activ.

The kit's density deck, run on the final GDS of run 030 with the block read
as a chip of its own, and ``make density-windows`` (every 800 um window at a
400 um step) give:

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 13 13 34

   * - layer
     - before fill (run 028)
     - with fill (run 030)
     - lowest window
     - kit's limits
     - rules broken
   * - Activ
     - 31.66%
     - 38.70%
     - 35.13%
     - 35% to 55% global
     - none
   * - GatPoly
     - 19.86%
     - 19.86%
     - 10.81%
     - at least 15% global
     - none (no window rule)
   * - Metal1
     - 31.48%
     - 35.28%
     - 30.88%
     - 35% to 60% global
     - none
   * - Metal2
     - 16.96%
     - 34.80%
     - 26.38%
     - 35% to 60% global
     - global 35%, over the block alone
   * - Metal3
     - 18.38%
     - 35.66%
     - 26.93%
     - 35% to 60% global
     - none
   * - Metal4
     - 22.13%
     - 38.32%
     - 26.76%
     - 35% to 60% global
     - none
   * - Metal5
     - 20.96%
     - 41.57%
     - 26.67%
     - 35% to 60% global
     - none
   * - TopMetal1
     - 16.24%
     - 45.80%
     - 39.47%
     - 25% to 70% global
     - none
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25% to 70% global
     - TM2.c, the chip's layer

The window rule asks for 25% in every 800 um window, and in run 030 every
window of the block's own layers passed inside the outline. In run 035
(release 1.2) every window of the block's metal layers met it (``make
density-windows``): lowest Metal3 26.00%, Metal2 26.14%, Metal4 27.82%,
Metal1 30.72%, Metal5 30.74%, TopMetal1 39.24%. The global figures are over
the block alone; Metal2's (34.80% in run 030, 34.42% in run 035) is
under the kit's global 35%, which the chip judges over its whole area. The chip must still judge:

- TopMetal2, which the block leaves empty (rule ``TM2.c``, 25% global), and
  its 800 um windows over the block.
- The global minimums and maximums over the whole chip, which the block's
  figures above only contribute to.
- Windows that straddle the block's edge.

Sign-off's density rules (``decks.density``) were run once, in a run of
their own, on run 028's layout with a trial of this fill: the only rule
broken was ``TM2.c``, TopMetal2's global density (``runs/029-fill-and-
margin.rst``). They were not run on run 030's GDS. They stay off in
``signoff/tdp_top.toml``, because TopMetal2 is the chip's. The chip must
not add fill inside the outline below TopMetal2: the abstract blocks Metal1
to TopMetal1 over the whole block, so a fill step that honours it places
none there.

Timing with the fill in
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction does not read fill shapes: on run 028's and run 030's databases every
net's capacitance was the same with and without fill (``runs/029-fill-and-
margin.rst``). Sign-off's timing is therefore the block without fill, and
``make filled-timing`` times it with fill: every fill shape joins ``VSS``,
which bounds the floating fill from above, and the block is extracted and
timed with sign-off's constraints and corner scaling. On run 028's database
without fill it gave sign-off's figures exactly.

The fill keeps 2 um from the wires of the paths with less than 0.3 ns of
setup slack at slow, and 1 um on the layers above and below, except where
an 800 um window would fall under 26% on a layer (plan, Fill).
On run 035:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - timing at the block's pins, func mode
     - worst slack
     - path
   * - setup at slow, sign-off (no fill)
     - +0.103 ns
     - lane 0's ``first`` flag into ``u_w_mul.re_save[20]``
   * - setup at slow, fill on ``VSS``
     - +0.0368 ns
     - lane 1's ``first`` flag into ``u_c_mul.re_save[57]``
   * - setup at slow, fill on ``VSS``, wires +5%
     - -0.0924 ns
     -
   * - setup at slow, fill on ``VSS``, wires +10%
     - -0.2276 ns
     -
   * - hold at fast, sign-off
     - +0.042 ns
     - ``read_data[20]`` into ``read_data[18]``, along the scan chain
   * - hold at fast, fill on ``VSS``
     - +0.0393 ns
     -

The fill takes 0.08 ns from the worst filled path (+0.118 ns without fill),
which is under release 1.0's +0.063 ns (README, Release 1.2). Floating fill
takes less than this bound.

Hold gains with the added capacitance. The block's setup margin against
added capacitance, with the fill in, is the figure for the chip's own
crosstalk and derating budget.

Clocks
------

``clk_core`` (120 MHz) and ``clk_cfg`` (60 MHz) must come from one source,
with the divider outside the block and the ``clk_cfg`` edge 0 to 0.5 ns
after the coincident ``clk_core`` edge at the pins. The block's two trees
are balanced against each other for that relation. The chip balances its
clock tree to the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow, mean (min to max), ns
     - fast, mean (min to max), ns
     - count
   * - ``clk_core`` registers
     - 3.066 (2.855 to 3.566)
     - 1.413 (1.296 to 1.789)
     - 6,062
   * - ``clk_core`` SRAM clock pins
     - 2.588 (2.551 to 2.636)
     - 1.186 (1.168 to 1.222)
     - 11
   * - ``clk_cfg`` registers
     - 3.103 (3.091 to 3.115)
     - 1.471 (1.457 to 1.481)
     - 156

The figures are from ``make clock-report`` on run 035's extracted
parasitics: the SRAM clock pins lead the mean register arrival by 0.430 to
0.516 ns at slow (the plan's window is 0.3 to 0.6 ns) and by 0.191 to
0.245 ns at fast. The ``clk_core`` registers include the 34 spare flops.
The flops of each lane's phasor loop hang behind 4 (lane 0) or 1 (lane 1)
extra ``sg13g2_buf_8`` at their clock gate, set by the clock stage to
balance the loop's paths in and out. Ten registers, nine of the lanes'
multipliers and accumulators and ``read_data[18]``, hang behind one or two more
``sg13g2_buf_1`` at their own clock pins (``skew_eco_buffer_*``), which
the useful skew ECO stage adds for setup (plan, Clocks, resets and modes);
none of them is on a port path.

Resets and test
---------------

Both resets are synchronous and active low, with minimum lengths of 8
``clk_core`` cycles (``rst_core_n``) and 4 ``clk_cfg`` cycles
(``rst_cfg_n``). They may come in any order. The reset pins also clear the
stream and AXI4-Lite ready and valid flops directly (interface note,
Ports).

Scan shifts at 25 MHz with ``scan_en`` high, which opens every clock gate
and disables every SRAM. Chains 0 to 6 hold 861 or 862 ``clk_core``
flops each (run 031), and chain 7 holds the 156 ``clk_cfg`` flops, so the tester
must pulse both clocks during shift. In functional mode ``scan_en`` must be
held at 0. The shift mode's constraints leave ``scan_en`` free and give it
an input budget of 0 to 10 ns at the 40 ns test clock, for shift and capture
alike. Release 1.1's layout (run 030) was signed off with ``scan_en`` held
at 1 in shift, so its ``scan_en`` tree was never timed; a layout built by the
same stages (run 031's clock tree database) read -11.08 ns of setup there
at slow. In run 031's final layout, with the tree rebuilt by the ECO stage,
sign-off's shift mode reads setup +14.654 ns at slow (``scan_en`` to
``scan_out[7]``) and hold +0.052 ns at fast. The SRAMs' BIST ports are tied
off inside the block.

Spare cells
-----------

The block holds 442 spare cells in 34 groups for metal-only ECOs: 30 groups
on a grid of 3 columns by 10 rows over the west logic strip (pitches 218 um
and 292 um) and one group at the west mouth of each of the four pulse
buffer pair channels. Every group has the same 13 cells. The grid and mix
are derived in the plan (Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - per group
     - in all
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 68 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 34 each
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - 34 each
   * - ``sg13g2_buf_8``
     - 1
     - 34
   * - ``sg13g2_dfrbp_1``
     - 1
     - 34

A spare is named ``spare_GG_KIND_N`` (group ``GG``, 00 to 33) and its tie
cell ``spare_GG_KIND_N_tie``, so ``get_cells spare_*`` finds them all. Every
input is tied low through that ``sg13g2_tielo``, the flop's ``D`` and
``RESET_B`` included, and every output is open. The flop's ``CLK`` is a sink
of the ``clk_core`` tree like any other register, since sign-off fails a
register without a clock. The gates and ties are ``dont_touch``; the flops
are not. The spare flops are on no scan chain, and the scan flush and
floorplan checks count them by name.

A metal-only ECO takes the spares of the nearest group: it disconnects the
inputs it needs from the tie net, connects them and the output to the
changed logic, and routes only those nets again, with the rest of the
layout held. The tie cell stays and holds the unused inputs. A spare flop
is already clocked and balanced with its neighbours, so it needs only its
data and its reset from the reset pipeline, and it is held in reset until
then.

Limits of the hand-off
----------------------

- Sign-off's DRC runs the kit's deck without the density rules, which the
  block meets except on TopMetal2, the chip's layer (Fill and density).
- Sign-off's timing does not see the fill; the filled timing is the
  project's own, with the fill on ``VSS`` (Timing with the fill in).
- Release 1.2's layout (run 035) passed sign-off with setup +0.103 ns at
  slow and hold +0.042 ns at fast. The block's margins for the chip are
  thin: with the fill on ``VSS`` setup reads +0.0368 ns, and -0.0924 ns with
  5% more wire capacitance. Chip-level derates or clock arrival beyond the
  stated 0 to 0.5 ns ``clk_cfg`` lag are not covered.
- The models' setup and hold arcs are scalar, taken at zero input slew.
  With the specification's ``sg13g2_buf_2`` at every input, flat setup
  is 17 to 92 ps larger at slow and 5 to 26 ps at fast, and hold 15 to 82 ps
  and 5 to 23 ps smaller (run 026, ``rst_core_n`` worst). This was measured
  once, by timing the flat side again with each input's slew from that
  driver, and ``make views`` does not repeat it. A chip that times the block
  with the models must keep that much setup margin at the inputs, and more
  where its drivers are weaker. Hold is pessimistic by the same amount.
- The early views move each clock-to-output and input-to-output table by
  the difference at the block's own load, not at each load of the table.
- The comparison with flat timing runs at the func clocks. No arc depends
  on the clock periods, so the shift mode's timing at the ports is that of
  the same models.

Not checked
-----------

These were not run on release 1.2, and nothing in this note stands for
them:

- Timing with floating fill. The filled timing joins every fill shape to
  ``VSS``, an upper bound; fill that floats was not extracted as such.
- Fill that keeps further from the wires of the paths with least margin
  (timing-aware fill). Every wire keeps its layer's spacing alike.
- Crosstalk. Sign-off times the block on extracted parasitics, with no
  crosstalk delay or noise analysis.
- Electromigration on signal and clock wires. ``make current-density``
  holds the power grid's rails, straps and vias to their limit; signal and
  clock wires were not checked against theirs.
- Dynamic drop. Sign-off's drop is static; the decap's effect on the drop
  after each clock edge was not simulated.
- Antennas across the block's edge at chip level. The abstract gives the
  gate and diffusion areas on each pin but not the block's own metal
  (Antenna data at the pins).
- Device-level LVS. Sign-off's ``lvs`` extracts the GDS and checks that every
  pin and port lies on the net that the database gives it; the GDS was not
  compared device by device with a netlist by the kit's LVS deck.
- The netlist against the RTL in full: in run 030, 12 of 21,877 compare
  points rested on 20,000 random cycles, not on a proof; that count was not
  read out for run 031. Sign-off compares with ``scan_en`` at 0 only.
- Manufacturing test beyond the scan flush. No ATPG was run and there is no
  stuck-at coverage figure; the SRAMs' BIST ports are tied off, so the
  memories have no built-in test.
- Chip-level timing with the models against flat timing of a chip, in
  either mode, and input slews other than zero at the models' check arcs
  beyond the one measurement in run 026.
- A metal-only ECO with the spare cells.
- Power at the slow and fast corners: sign-off's power is at the typical
  corner.
