Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below has a
failing case, a fix, and the test or run that covers it. Bench runs are named
by their plusargs (``test=NAME``); the testbench is in ``tb/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Ready inputs of the sending channels registered at the pin: with
       ``cfg_bready`` high, ``cfg_bvalid`` rises at edge k and transfers, but
       the slave sees the ready at k+1 and sends the response twice or drops
       it. The same holds for ``cfg_rready`` and ``r_ready``.
     - high
     - ``r_ready``, ``cfg_bready`` and ``cfg_rready`` drive their output
       register's load enable directly; no port-to-port path.
     - ``test=backpressure``: ready held high, held low and random; every
       report and every AXI response transfers exactly once.
   * - 2
     - The sizing rule could pick one lane, which takes 24,576 cycles a cell
       against 12,288; with two lanes one lost cycle per rate pass fails.
     - medium
     - ``LANES`` is 2 or 3; rate-pass, bin-group and cell changes cost no
       cycle.
     - ``test=sustained`` prints ``cell_cycles`` (locked goal) and checks
       ``CELL_CYCLES``; ``test=rates`` checks it at rate counts 1 and 3.
       ``make lanes`` repeats both at one and three lanes.
   * - 3
     - A middle-band SRAM turned to face west is 784 um tall, and the east
       column then needs 2,835 um of a 2,780 um core.
     - medium
     - Middle-band SRAMs stay unrotated, pins on a channel that opens west.
     - The floorplan check in CI (orientation and pin side of every macro).
   * - 4
     - The detector word cannot hold its fields: peak, mean, rate and bin
       take 41 bits, and two 16-bit neighbours make 73.
     - medium
     - Neighbours as 4-bit ratios to the peak; both packings fixed in the
       interface note.
     - Every run compares each field of every report beat with the model.
   * - 5
     - Lanes in lockstep write the single-port plane store twice in one cycle;
       stalling costs 192 cycles a cell, and late writes can land in the plane
       being read.
     - medium
     - A four-entry write queue per lane, drained in turn; planes swap after
       the queues drain.
     - Assertions in ``tdp_plane_store`` (no overflow, no lost write, no
       write after the swap) in every run; reports equal the model at rate
       counts 1 and odd (``test=rates``) and 24 (``test=sustained``), at
       two lanes in sign-off and at one and three lanes in ``make lanes``.
   * - 6
     - A core reset alone at beat 700 makes that beat beat 0, so every later
       window straddles two radar windows.
     - medium
     - After ``rst_core_n``, ``s_ready`` stays low until software starts the
       engine; the first beat taken is beat 0.
     - ``test=reset_core``: reset in mid-window, restart, reports equal the
       model's.
   * - 7
     - Configuration written while running reaches the peak search a cell
       late, and a rate-table entry can be used half updated.
     - medium
     - Rate count and thresholds shadowed at window start; kernel registers
       and the rate table writable only while idle (SLVERR otherwise).
     - ``test=midwindow``: writes in mid-window, results checked against the
       model with the old values.
   * - 8
     - Edge buses of VDD and VSS on one layer cross each other; minimum
       jumpers drop 10.7 mV, 45% of the budget.
     - medium
     - Concentric buses, jumpers at four times the density minimum, explicit
       split of the IR budget.
     - ``signoff`` ir at the peak window, and the current-density script at
       the jumpers and taps: run 006, VDD 1.25%, VSS 1.15% of 1.6%;
       current density at most 57.8% of the LEF limit, against 70% (``make current-density``).
       Run 026 (``make signoff`` from a clean checkout): VDD 1.08%, VSS
       0.94%; current density at most 43.3% (a Metal1 rail).
   * - 9
     - The phase of ``clk_cfg`` against ``clk_core`` had no budget; a 0.13 to
       0.45 ns lag turns a +0.03 ns hold slack into -0.10 ns.
     - medium
     - The chip delivers ``clk_cfg`` 0 to 0.5 ns after ``clk_core``,
       modelled as source latency in both modes.
     - ``signoff`` timing, setup and hold between the clocks at slow and
       fast: run 006, hold between the clocks passes at every corner; setup between them fails at slow, where the worst func path runs from clk_cfg to clk_core (-8.171 ns, mostly routing detours, runs/006).
       Run 026: setup and hold met in both modes at every corner (func
       setup +0.073 ns at slow, hold +0.031 ns at fast), SIGNOFF PASS. Run
       027, with spare cells and decap: func setup +0.063 ns at slow, hold
       +0.050 ns at fast, SIGNOFF PASS.
   * - 10
     - TopMetal1 spread evenly puts only 40 um per rail over the logic, and a
       load at mid-height drops about 30 mV against 19.2 mV.
     - medium
     - Most strap width over the west logic strip; 19.2 mV split 11 / 3 / 5.
     - ``signoff`` ir at the peak window, with the drop map in ``runs/``:
       run 006, worst VDD drop 15.1 mV (1.25%) (``runs/006-ir-map.txt``);
       run 026, 12.9 mV (1.08%) (``runs/026-ir-map.txt``); run 027, with
       decap, 14.1 mV (1.17%) (``runs/027-ir-map.txt``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Stopping the engine in mid-window was undefined. If stop cut the
       window short, the next beat would be taken as beat 0 and every later
       window would be offset; if the search resumed after a rate-table write,
       one window would mix old and new rates.
     - medium
     - Stop is a drain: the ingest completes the window it has begun, every
       received window is searched and reported, then ``STATUS.BUSY`` falls.
       The rate table is refused until then, and the next start begins at
       beat 0.
     - ``test=stop``: stop at cell 30 with part of the next window stored,
       table writes refused during the drain, restart, reports equal the
       model's.

Project findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - The raw reset pins also clear ``s_ready``, ``r_valid`` and the AXI4-Lite
       ready and valid flops directly, so a path runs from ``rst_cfg_n``
       through four gates into ``cfg_awready``. This breaks the plan's rule of
       no logic between a pin and its flop.
     - low
     - Kept, and written into the interface note (Ports) as an exception.
       Cleared from the pin register alone, the ready flops would fall one
       edge after the reset was sampled. The slave would then take an
       address at the edge at which its own logic enters reset, and needs a
       second reset stage to keep the rule that no port accepts a transfer
       while the logic behind it is in reset. The paths sit inside the
       resets' input budgets with room to spare.
     - placed timing report of run 002 (``rst_cfg_n`` to ``cfg_awready``,
       +3.05 ns); routed sign-off timing of run 019 at slow: ``rst_cfg_n``
       to ``cfg_awready`` +2.31 ns, ``rst_core_n`` to ``s_ready`` +0.81 ns.
       ``test=reset_core`` and ``test=reset_cfg`` fail on any ready or valid
       output that is high while its reset was sampled low
   * - 13
     - The bin-seed generator uses a full pipelined complex multiplier (about
       4,500 cells) for 15 products a rate pass.
     - low
     - None. A sequential multiplier would save most of those cells, but
       the outline was fixed at RTL freeze with them included, and the cell
       count stays under the ceiling of 62,000. The change would lower the
       utilization without shrinking the die, and would repeat the timing
       closure.
     - run 001 cell counts; run 009, 56,051 instances after synthesis, scan
       and ties
   * - 14
     - From a random start state an assertion in ``tdp_plane_store`` fires
       during the first reset.
     - low
     - The RTL checks start after the first reset (commit ``6fc0112``).
     - ``test=reset_min`` with a random initial state (Verilator
       ``+verilator+rand+reset+2``, seeds 18, 3 and 7) passes with no
       assertion, run 004
   * - 15
     - The global-route estimate after placement shows congestion at the
       mouths of the pulse-buffer channels (x = 820 to 870 um).
     - medium
     - One write-data register per bank, and the pin registers placed beside
       their pins with the placer kept out of the channels; the overflow fell
       from 7,034 to 4,844. Then address registers per bank, channel cells
       and scan enable kept in their channel, and scan ordered by channel:
       96 left, mostly in the middle band. Then the plane store and the
       detector RAM moved into the east column's band, so that the west
       strip keeps its full width at mid-height.
     - run 004 congestion reports; the routed result is run 005. On the
       frozen outline runs 006 and 007 overflowed by 778 and 803 after the
       clock trees, and the detours cost up to 8 ns of setup. Run 008, with
       the band moved: 722 on the first global route after the clock trees
       and 1 on the final one, detailed route clean, setup -2.76 ns at slow
       on extracted wires. Closed for routability; the setup miss is listed
       in ``signoff/pending``. Runs 009 and 010, with detour-aware wire
       estimates, a flow slew limit and setup sizing in the ECO stage: 318
       on the first global route after the clock trees, all single tracks in
       gcells of no capacity, detailed route clean, setup -0.095 ns at slow
       on 3 endpoints (``runs/010-eco-setup-repair.rst``); run 011, with the
       ECO's repair at wider margins, meets setup (+0.041 ns at slow,
       ``runs/011-eco-margins.rst``). Run 012, ``make signoff`` from a clean
       checkout: 318 again, detailed route clean; with the pin ECO stage at
       wider margins, run 013 meets setup (+0.063 ns at slow) with every
       electrical, antenna and clock item passing
       (``runs/013-pin-eco-margins.rst``); run 014 ends in SIGNOFF PASS
       (``runs/014-signoff-pass.rst``) and run 015 repeats it from a clean
       checkout. Run 016, from a clean checkout with a buffer beside the
       SRAM column for each group of loads that a net reaches only across a
       macro: no overflow on any global route of the route stage, detailed
       route clean (``runs/016-macro-crossings.rst``); run 019 ends in
       SIGNOFF PASS with them (``runs/019-two-pass-pin-eco.rst``), run 020
       repeats it from a clean checkout, and run 021 raises setup at slow to
       +0.150 ns (``runs/021-corner-parasitics.rst``). Run 026, ``make
       signoff`` from a clean checkout after the RTL change of run 022: no
       overflow, detailed route clean, SIGNOFF PASS
       (``runs/025-clock-leads.rst``). Run 027, with spare cells and decap:
       no overflow, detailed route clean, SIGNOFF PASS
       (``runs/027-spares-decap.rst``).
   * - 16
     - The clock stage charged 0.25 ns per mm from an SRAM clock tap to its
       pin, and judged the leads on placement estimates. Extraction gives
       about 0.05 ns per mm, and a tree buffer fed across the pulse buffer's
       banks arrived 0.075 ns later once routed, so run 024's stage set leads
       that routing moved to 0.290 to 0.606 ns, and the pin ECO had to move
       three taps.
     - medium
     - The stage takes 0.10 ns and 0.05 ns per mm from a tap's input to its
       pin (runs 025 and 026), judges each lead at the tap's input plus that
       delay, aims at 0.46 ns within 0.04 ns, and takes only tree buffers
       whose feed runs clear of macros.
     - run 027: the stage's leads beside the extracted ones, and the pin
       ECO's tap moves (``runs/027-spares-decap.rst``); ``make
       clock-report`` on the final database
   * - 17
     - A spare flop with its clock tied low is a register that no clock
       reaches. Sign-off's early run on the placed database failed
       ``constrained`` on all 34 (``clock/func``, ``clock/shift`` and
       ``registers``).
     - medium
     - The spare flops are sinks of the ``clk_core`` tree; their data and
       reset stay tied low.
     - ``signoff run --early`` on the placed database of run 027's trial
       (``constrained`` 19 of 19), and run 027's sign-off
   * - 18
     - ``global_connect`` skips ``dont_touch`` cells (ODB-0383), so the
       supply pins of the spare gates and ties stayed open.
     - medium
     - The placement stage joins their supply pins when it makes them.
     - the supply check of every stage, and sign-off's ``grid`` in run 027
   * - 19
     - Decap cells are spacers to OpenROAD: ``remove_fillers`` deletes them
       with the fill, ``filler_placement`` places fill over them (15,892
       overlaps in a trial on run 026's global-route database), and
       ``insert_decap`` refuses to run once any spacer is placed (DPL-0054).
     - high
     - ``insert_decap`` goes first; the other decap and all fill are placed
       from the project's own record of free sites (``flow/sites_lib.tcl``).
       The ECO rounds keep the decap and clear it only around new and resized
       cells, and the final stage fills what is free.
     - ``check_placement`` in every stage and sign-off's ``placement`` in
       run 027
   * - 20
     - With decap in most free sites, the ECO stage's placer found no site
       for 54 of 332 new and resized cells (DPL-0036), and then for two wire
       buffers that repair had put on the SRAM column. Fill placed inside
       the ECO round stopped the router (DRT-0106); with fill in place, the
       pin ECO's hold repair legalized every cell and the incremental global
       route stopped (GRT-0232); and on the pin ECO's database a lookup of a
       new instance name looped in odb, so the final fill never ended.
     - high
     - Fill and decap are cleared within 4 um and a row of each new or
       resized cell, and a cell on a keep-out first goes to the nearest place
       that no cell takes. The pin ECO removes fill and locks decap first.
       The final stage reads the pin ECO's result from DEF, sets the supply
       connection rules again, and fills.
     - run 027's ECO, pin ECO and final stages, and its sign-off
       (``runs/027-spares-decap.rst``)
   * - 21
     - The Liberty views of run 026 had never been held to flat timing.
       Compared arc by arc, their setup and hold arcs missed it by up to
       0.34 ns at slow (0.12 to 0.34 ns optimistic), because
       ``write_timing_model`` sets the derates aside, so the check arcs
       carried no OCV.
     - high
     - ``views.tcl`` takes each setup and hold arc again from the block's
       derated paths in the same session.
     - ``make views`` and its check of every arc against flat timing at each
       corner (1 ps for setup and hold arcs), run 027 and the release run
       028; the same comparison fails in ``make views-selftest`` on a
       clock-to-output arc made 0.2 ns late
   * - 22
     - ``write_timing_model`` based each output's load table on the delay at
       the constrained 20 fF, so the chip's own load came on top of it: run
       026's clock-to-output arcs were 23 to 118 ps late at slow.
     - medium
     - The view session leaves ``set_load`` out, as it leaves
       ``set_driving_cell`` out.
     - the clock-to-output arcs of the views check, with a tolerance derived
       from the table's interpolation and the output wire
       (doc/integration.rst, Timing views against flat timing); runs 027
       and 028
   * - 23
     - The models kept only the late arrival at each output; the early one is
       38 to 71 ps shorter at slow, so a chip would read hold at the block's
       outputs that much too optimistic.
     - medium
     - Early views (``tdp_top_CORNER_early.lib``) carry each
       clock-to-output table moved to the early arrival, for the chip's min
       analysis.
     - the early arcs of the views check (210 a corner); runs 027 and 028
   * - 24
     - With several corners loaded in one session, a timing model takes the
       slow corner's clock-to-output at the fast corner and hides hold misses
       at the chip.
     - high
     - Each corner, mode and the abstract is written in an OpenROAD session
       of its own.
     - ``make views-selftest`` fails a fast model that carries slow timing;
       the views check at each corner, runs 027 and 028
   * - 25
     - The abstract carries no antenna figures, so a chip router or antenna
       check that reads only the LEF sees no gate behind an input pin. 111 of
       the 140 connected inputs have no diode at their load.
     - medium
     - Release 1.1: the abstract carries ``ANTENNAGATEAREA`` and
       ``ANTENNADIFFAREA`` on each signal pin, summed from the final
       database and the kit's cell and SRAM LEFs.
     - the views check holds every figure to the database; ``make
       views-selftest`` fails a gate area 0.1 um2 too large; run 030
   * - 26
     - The block holds no fill and lies under the kit's 25% window density on
       Metal2 to Metal5 (down to 8.33% on Metal5), so the chip must fill
       inside it. That fill is untimed: with every wire capacitance 5%
       higher, func setup at slow falls from +0.063 to -0.033 ns.
     - high
     - Release 1.1: the final stage fills Metal1 to Metal5 and TopMetal1, and
       the GDS gets Activ fill (plan, Fill).
     - the kit's density deck and ``make density-windows`` on run 030's
       final GDS; ``make filled-timing``, run 030
   * - 27
     - Sign-off's extraction ignores fill shapes: on run 028's database
       every net's capacitance was equal with and without fill, so sign-off
       would time a filled block as unfilled.
     - high
     - ``make filled-timing`` joins every fill shape to ``VSS``, extracts
       and times setup at slow and hold at fast, an upper bound of floating
       fill; it reads sign-off's figures on a database without fill.
     - ``make filled-timing`` in ``make signoff``; its self-test fails the
       block with 60% more wire capacitance; runs 029 and 030
   * - 28
     - The phasor loops' flops hang on a gated clock that arrives 0.47 ns
       ahead of the register tree at slow, so every path into a loop (pulse-0
       flag, seed, rate) loses that skew: run 028's worst path kept 0.063 ns,
       and 0.078 ns less with the fill on ``VSS``.
     - high
     - The clock stage delays each loop's clock gate with buffers until the
       worst path in and the worst path out differ by less than 0.15 ns.
       Four copies of the flag in the RTL were tried and dropped (run 029).
     - the clock stage's report of each loop; sign-off's setup at slow and
       ``make filled-timing``, run 030
   * - 29
     - The platform's 5 x 2 um fill shapes find no room between the logic's
       wires: with them alone Metal2 and Metal3 kept windows of 16.7% and
       17.6%, under the kit's 25%.
     - medium
     - Shapes of 5 x 1, 2 x 1 and 1 x 1 um along each layer, and a spacing
       to other metal per layer (plan, Fill).
     - the kit's density deck on run 030's final GDS
   * - 30
     - KLayout's DEF reader puts the ``FILLS`` section into a cell of its
       own, which the GDS script cleared as a cell abstract, so the fill
       never reached the GDS.
     - medium
     - The fill cell is flattened into the top cell before the abstracts are
       cleared, and the script fails when the GDS's fill shapes and the
       DEF's differ in number.
     - ``make gds``, runs 029 and 030
   * - 31
     - A timing search in OpenROAD frees the paths of the search before it;
       the clock stage read the slack of an earlier search and crashed
       (segmentation fault in ``sta::Properties::getProperty``).
     - low
     - Each slack is read right after its own search.
     - the clock stage, runs 029 and 030
   * - 32
     - ``rst_cfg_n`` falls between the edge at which the slave raises
       ``cfg_awready`` and ``cfg_wready`` and the next one, and the master
       drops its valids with it, as AXI requires. No handshake takes place,
       yet the slave passed the write on: PMR read 0x40 for 0x11, and a write
       of ``CTRL = 1`` left the engine busy. Reads had the same cause.
     - high
     - The slave passes an access on only at an edge where its handshake
       takes place, with the live valids, and not while the reset pin is
       low.
     - ``test=reset_cfg``: writes of PMR and ``CTRL`` and a read of ``ID``
       cut with the readies low and high, and under a master that keeps its
       valids over the first reset edge; PMR, ``STATUS`` and ``CTRL``
       unchanged, no handshake and no response
   * - 33
     - ``cfg_bresp[0]`` and ``cfg_rresp[0]`` were flops without reset that
       kept their power-up value until the first response of their channel,
       while the netlist ties them low.
     - medium
     - Both bits are a constant 0 in the RTL.
     - every bench run checks both bits from the end of bring-up (7 of 20
       random starts failed on the old slave with ``test=regs``); ``make
       reset-x`` holds both at 0 after reset
   * - 34
     - Shift mode held ``scan_en`` at 1 by case analysis, so no sign-off
       mode timed a path from it. Placement's repair had built its 6,320
       loads as chains up to 101 buffers deep: setup in shift read -11.08 ns
       at slow on run 031's clock tree database.
     - high
     - Shift mode leaves ``scan_en`` free. The ECO stage rebuilds its tree
       (plan, Clocks, resets and modes) and times it from then on as
       sign-off does. The timing models carry its arcs.
     - sign-off's shift mode, which found the chains on run 031's clock
       tree database; the rebuilt tree on placement estimates (shift setup
       +17.10 ns at slow) and in run 031's ECO stage; sign-off's shift mode
       on run 031's final layout (setup +14.654 ns at slow, ``scan_en`` to
       ``scan_out[7]``; hold +0.052 ns at fast) and on run 035's signed-off
       layout (setup +14.571 ns, hold +0.042 ns). ``make views`` and its
       self-test on placement estimates
   * - 35
     - The sustained run's power window was the burst of window 1 during the
       first cell after reset, with no peak search, detection pass or report
       beat beside the lanes and the ingest, so power, drop and current
       density were judged below the peak load.
     - medium
     - The run loads three windows and takes the window from the burst of
       window 2, at the start of window 1's search (plan, Peak window).
     - ``test=sustained``; sign-off's power and IR checks and ``make
       current-density`` in the new window on run 031's layout and on run
       035's (124.71 mW, 1.18% drop, 52.6% current density)
