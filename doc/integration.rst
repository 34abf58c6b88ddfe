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
     - the same models with each clock-to-output table moved to the early
       arrival, for the chip's min analysis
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

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` holds every arc of each model to flat timing of the final
database at the same corner. The flat side runs in an OpenROAD session with
one corner's kit Liberty, the view's own SPEF of that corner and the func
constraints with their derates and 20 fF loads, but with no input drivers,
zero source latency and zero port delays. The model side reads the model and
its early view alone in sta, with the hand-off SDC's output loads, and
applies the SDC's derates to the delay arcs only. The flat figures are
defined as ``write_timing_model`` builds the arcs:

- setup of an input, per data edge and clock: the largest over the registers
  it reaches of the late data delay from the pin, less the early clock delay
  from the clock pin to the register, plus the library setup time
- hold: the largest over the registers of the late clock delay less the
  early data delay, plus the library hold time
- clock to output, per output edge: the late and the early arrival at the
  output pin of a path launched by a register, read against the model's
  table at the 20 fF load
- insertion delay of each clock pin, per edge: the earliest early and the
  latest late arrival at a register or SRAM clock pin

Each model must carry an arc for every flat figure and the other way round.
A port with no arc must also have no flat path and be held constant in func
or connect to nothing. These are ``scan_en``, ``scan_out[7:0]``,
``cfg_bresp[0]`` and ``cfg_rresp[0]`` (constant) and ``cfg_awaddr[1:0]`` and
``cfg_araddr[1:0]`` (unconnected).

The tolerance is 1 ps for setup, hold and insertion delay. Both sides take
these from the same delays at zero input slew, so only the file's
five-decimal rounding separates them. The check arcs are also written from
the same derated paths (see below), so for them the comparison holds the
written file to flat timing, not the method. A clock-to-output arc gets
three terms:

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

The views that ``make views`` wrote from run 028's database pass the check
at every corner, 976 arcs a corner. The largest differences are clock to
output arcs of ``clk_cfg`` outputs: 1.52 ps at slow (``cfg_rdata[4]``),
1.49 ps at typical (``cfg_bvalid``) and 1.65 ps at fast (``cfg_wready``,
against a tolerance of 6.65 ps). No arc used more than 24.8% of its
tolerance, and the setup, hold and insertion arcs agreed within 0.01 ps.
Run 027's notes gave the worst difference as 0.6 ps; that was the
difference of the arc with the least margin left (``r_data[25]`` at fast,
0.55 ps of 3.23 ps), not the largest one. Run 028's views are byte for byte
run 027's.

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

Written from run 028's final database, the abstract gives these gate
areas, each input driving one gate inside the block (two for ``clk_core``):

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - ``ANTENNAGATEAREA``
     - inputs
     - pins
   * - 0.1092 um2
     - 132
     - every other connected input: the AXI4-Lite and sample stream inputs,
       ``r_ready``, ``rst_cfg_n``, ``scan_en``, ``scan_in[0]``, ``[4]`` and ``[7]``
   * - 0.3146 um2
     - 6
     - ``clk_cfg``, ``scan_in[1]``, ``[2]``, ``[3]``, ``[5]``, ``[6]``
   * - 0.7254 um2
     - 1
     - ``rst_core_n``
   * - 2.9016 um2
     - 1
     - ``clk_core`` (two ``sg13g2_buf_16``)

29 inputs have a diode at their load, placed by the block's own antenna
repair, and carry ``ANTENNADIFFAREA`` 2.0154 um2, or 4.0308 um2 for the two
diodes on ``cfg_wdata[2]``, ``[7]`` and ``[8]``. The other 111 connected
inputs have no diffusion on their net. ``cfg_awaddr[1:0]`` and
``cfg_araddr[1:0]`` connect to nothing and carry no figure. Every output
carries its driver's diffusion: 1.4136 um2 from an ``sg13g2_buf_4`` (76
pins), 0.6772 um2 from an ``sg13g2_dlygate4sd3_1`` (37) and 0.2992 um2 from
a tie cell (``cfg_bresp[0]``, ``cfg_rresp[0]``). No output has a gate on its
net.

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

Run 028, the release run, measured 118.1 mW at the typical corner in the
peak window of the sustained run, with its 2.0 nF of decap and 442 spare
cells in place.
The block's own static drop at that load was 1.17% on VDD and 0.90% on
VSS, so 1.46% and 1.13% at 1.25 times the load (drop scales with the
current), against the specification's 2% per rail at 1.25 times. The chip's
drop in its TopMetal2 straps and bumps adds to these, so the chip has
0.54% of VDD and 0.87% of VSS left for them at 1.25 times the peak. The
worst current density at 1.25 times the load was 47.3% of the LEF limit, on
a VSS Metal1 rail at the mouth of the a2 and a3 pair channel.

The decap leaks 44.8 uW at typical (Liberty), within the power above.
It lies first where the block's drop is deepest, then beside the clock
buffers and along the SRAMs (plan, Decoupling capacitance); the chip's own
decap around the block is not counted in it.

Fill and density
----------------

The block's GDS holds no fill shapes. It has its cells (the decap and
filler cells among them), the 11 SRAMs, the wires and the power grid, and
sign-off's DRC ran the kit's deck without its density rules. The kit's
density deck, run on run 028's final GDS with the block read as a chip of
its own (``klayout -b -r density.drc``, from the kit's KLayout rule decks),
gives these densities. Each window rule asks for 25% in every 800 um by
800 um window, at a step of 400 um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - layer
     - block
     - kit's global limits
     - 800 um windows below 25% (lowest)
   * - Activ
     - 31.66%
     - 35% to 55%
     - 2 (17.97%), both over the SRAM column
   * - GatPoly
     - 19.86%
     - at least 15%
     - no window rule
   * - Metal1
     - 31.48%
     - 35% to 60%
     - 1 (23.41%), over the SRAM column
   * - Metal2
     - 16.96%
     - 35% to 60%
     - 18 (11.39%)
   * - Metal3
     - 18.38%
     - 35% to 60%
     - 16 (10.44%)
   * - Metal4
     - 22.13%
     - 35% to 60%
     - 14 (14.34%)
   * - Metal5
     - 20.96%
     - 35% to 60%
     - 11 (8.33%), lowest over the west logic strip
   * - TopMetal1
     - 16.24%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 0%
     - 25% to 70%
     - the chip's layer over the block

No maximum and no slit rule was broken. The global limits apply to the
whole chip, and the chip can reach them with fill outside the block. The
window rules it cannot: the block is 1,480 um wide, so many windows lie
wholly inside it, and on Metal2 to Metal5 almost every window does not
reach 25%. The chip's fill must therefore go inside the block's outline:

- Fill the block from the merged GDS, not from the abstract. The LEF blocks
  Metal1 to TopMetal1 over the whole outline, so a fill step that honours
  the abstract places nothing inside it.
- Use floating fill on the kit's filler layers, at the kit's fill rules'
  spacing from the block's wires, and join no fill to a block net or rail.
  TopMetal2 over the block is the chip's own (its straps and fill).
- Time the block again with the fill. The signed-off timing carries no fill,
  and the block's margin is small: with every wire capacitance of run 028's
  slow parasitics raised by 5%, func setup at slow falls from +0.063 ns to
  -0.033 ns (lane 0's phasor loop, ``u_w_mul.re_save[47]``), and by 10% to
  -0.141 ns. Setup at slow is lost at about 3% of added wire capacitance.
  Hold at fast gains (+0.050 ns becomes +0.053 and +0.056 ns). This is a
  sensitivity, not a prediction of the fill's effect, which was not
  extracted.

Fill in the block, timed with it, is the first open point of release 1.0
(README, Release 1.0).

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
     - 2.861 (2.574 to 3.162)
     - 1.305 (1.172 to 1.541)
     - 6,066
   * - ``clk_core`` SRAM clock pins
     - 2.420 (2.386 to 2.449)
     - 1.107 (1.083 to 1.137)
     - 11
   * - ``clk_cfg`` registers
     - 3.035 (3.003 to 3.082)
     - 1.445 (1.420 to 1.485)
     - 156

The figures are from ``make clock-report`` on run 028's extracted
parasitics: the SRAM clock pins lead the mean register arrival by 0.412 to
0.475 ns at slow (the plan's window is 0.3 to 0.6 ns) and by 0.168 to
0.222 ns at fast. The ``clk_core`` registers include the 34 spare flops.

Resets and test
---------------

Both resets are synchronous and active low, with minimum lengths of 8
``clk_core`` cycles (``rst_core_n``) and 4 ``clk_cfg`` cycles
(``rst_cfg_n``). They may come in any order. The reset pins also clear the
stream and AXI4-Lite ready and valid flops directly (interface note,
Ports).

Scan shifts at 25 MHz with ``scan_en`` high, which opens every clock gate
and disables every SRAM. Chains 0 to 6 hold 861 or 862 ``clk_core``
flops each (run 028), and chain 7 holds the 156 ``clk_cfg`` flops, so the tester
must pulse both clocks during shift. In functional mode ``scan_en`` must be
held at 0. The SRAMs' BIST ports are tied off inside the block.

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

- Sign-off's DRC runs the kit's deck without the density rules. The block
  holds no fill and lies under the kit's window density on Metal2 to Metal5,
  so the chip fills inside it and times it again (Fill and density).
- The block is signed off (run 028, SIGNOFF PASS) with small timing
  margins: setup +0.063 ns at slow and hold +0.050 ns at fast. Chip-level derates or clock arrival
  beyond the stated 0 to 0.5 ns ``clk_cfg`` lag are not covered.
- The models' setup and hold arcs are scalar, taken at zero input slew.
  With the specification's ``sg13g2_buf_2`` at every input, flat setup
  is 17 to 92 ps larger at slow and 5 to 26 ps at fast, and hold 15 to 82 ps
  and 5 to 23 ps smaller (run 026, ``rst_core_n`` worst). This was measured
  once, by timing the flat side again with each input's slew from that
  driver, and ``make views`` does not repeat it. A chip that times the block
  with the models must keep that much setup margin at the inputs, and more
  where its drivers are weaker. Hold is pessimistic by the same amount.
- The early views move each clock-to-output table by the difference at the
  block's own load, not at each load of the table.
- The comparison with flat timing covers the func mode only. The shift mode
  has no Liberty view, and chip-level timing with the models has not been
  compared against flat timing of a chip.

Not checked
-----------

These were not run on release 1.0, and nothing in this note stands for
them:

- Timing with fill. The block carries none, and the effect of the chip's
  fill was not extracted; only the sensitivity to a uniform rise in wire
  capacitance was measured (Fill and density).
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
- The netlist against the RTL in full: 12 of 21,877 compare points rest on
  20,000 random cycles, not on a proof.
- Manufacturing test beyond the scan flush. No ATPG was run and there is no
  stuck-at coverage figure; the SRAMs' BIST ports are tied off, so the
  memories have no built-in test.
- Chip-level timing with the models against flat timing of a chip, the
  shift mode's timing through a view (it has none), and input slews other
  than zero at the models' check arcs beyond the one measurement in run 026.
- A metal-only ECO with the spare cells.
- Power at the slow and fast corners: sign-off's power is at the typical
  corner.
