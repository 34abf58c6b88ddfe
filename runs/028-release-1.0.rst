Run 028: release 1.0
====================

Release 1.0 is commit ``f5bb0e0``. Run 028 is its release run: a clean
clone of that commit, with the build folder an empty directory, and then,
one after the other:

1. ``make signoff``: the flow from synthesis to the final GDS, then
   ``signoff run signoff/tdp_top.toml`` and the project's own checks
2. ``signoff run signoff/tdp_top.toml -D build=build/tdp_top -j 12 --out
   build/signoff/release --release --record``, which the command refused
   (below)
3. ``make views``: the hand-off views and their check against flat timing,
   the database and the GDS, then ``make views-selftest``
4. ``signoff run ... --release`` and ``signoff run ... --record``, each on
   its own, side by side with 7 cores each

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0: sign-off passed, and every own check passed
     - 3 h 11 min 31 s (10:36:15 to 13:47:46)
   * - ``signoff run ... --release --record``
     - ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own`` (exit 2): the command takes the two
       options only in separate runs
     - 1 s
   * - ``make views``, with the views check
     - exit 0
     - 7 min 9 s
   * - ``make views-selftest``
     - exit 0, ``views self-test: passed``
     - 10 s (on the views just written)
   * - ``signoff run ... -j 7 --out build/signoff/release --release``
     - ``SIGNOFF PASS``, with the release bars
     - 23 min 2 s
   * - ``signoff run ... -j 7 --out build/signoff/record --record``, from a
       second clean clone of ``f5bb0e0`` on the same build folder, side by
       side with the release run
     - ``SIGNOFF PASS tdp_top: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record`` (``15 figures were written to
       runs/signoff.csv, not compared``)
     - 36 min 36 s

The ``--release`` and ``--record`` runs were therefore made separately, on
the same databases, after ``make signoff``.

Verdict of ``make signoff`` (``build/signoff/tdp_top``)::

   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks: ``check_floorplan: passed`` at the start of placement,
after global and after detailed placement, the clock report, ``SCAN FLUSH
PASS``, ``RESET X PASS``, ``CURRENT DENSITY PASS``, ``ANTENNA STRICT PASS``
(``0 report items, 0 gate shapes, 0 over 200``). Its record check passed 17
of 17 against run 026's ``runs/signoff.csv``.

Verdict of the release run (``build/signoff/release``)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdp_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` of that run gives ``"release": true`` and no check left out.

The ``--record`` run wrote ``runs/signoff.csv``, which replaces run 026's
figures. Views check (``build/tdp_top/views/check.log`` and
``timing.log``)::

   tdp_top_slow.lib: 259 signal ports, as in the netlist
   tdp_top_typ.lib: 259 signal ports, as in the netlist
   tdp_top_fast.lib: 259 signal ports, as in the netlist
   clk_core ^ to r_valid ^: slow 3.977 ns, typ 2.525 ns, fast 1.715 ns
   clk_core ^ to r_valid v: slow 3.834 ns, typ 2.426 ns, fast 1.666 ns
   tdp_top.lef: 1479.84 x 3039.12 um
   tdp_top.lef: VDD POWER, 6 shapes on TopMetal1
   tdp_top.lef: VSS GROUND, 6 shapes on TopMetal1
   tdp_top.lef: 259 signal ports, as in the netlist
   tdp_top.lef: 261 pins, 271 shapes, as in the database
   build/tdp_top/views/tdp_top.gds: top cell tdp_top, outline 1479.840 x 3039.120 um as in the abstract
   tdp_top_slow.lib: 976 arcs within tolerance of flat timing
   tdp_top_typ.lib: 976 arcs within tolerance of flat timing
   tdp_top_fast.lib: 976 arcs within tolerance of flat timing

The largest difference at each corner is a clock-to-output arc of a
``clk_cfg`` output: 1.52 ps at slow (``cfg_rdata[4]``), 1.49 ps at typical
(``cfg_bvalid``), 1.65 ps at fast (``cfg_wready``, tolerance 6.65 ps). No
arc used more than 24.8% of its tolerance; setup, hold and insertion arcs
agreed within 0.01 ps. Run 027's notes had called 0.6 ps the worst
difference, reading ``timing.log``, which lists the arcs with the least
margin left; the notes are corrected. The Liberty views and the abstract
are byte for byte equal to run 027's. ``make views-selftest`` passed
(``views self-test: passed``).

Times
-----

The flow ran with 4 OpenROAD threads and sign-off with 12 cores. Beside
the flow ran the kit's density deck on run 027's GDS (3 threads, during
synthesis and global placement) and the single-threaded timing sessions
below, so no stage was slowed by more than a few cores.
Each stage's time is from its database's write time to the one before.

.. list-table::
   :header-rows: 1

   * - stage
     - database written (UTC)
     - time
   * - synthesis (``1_synth``), scan, floorplan, power grid
     - 10:37:18
     - 1 min 3 s from the start at 10:36:15
   * - global placement with scan stitching (``5_gpl``)
     - 10:45:14
     - 7 min 56 s
   * - detailed placement and spare cells (``6_dpl``)
     - 10:52:02
     - 6 min 48 s
   * - clock trees (``7_cts``)
     - 10:59:41
     - 7 min 39 s
   * - global route (``8_grt``)
     - 11:06:11
     - 6 min 30 s
   * - decap and detailed route (``9_route``)
     - 11:27:54
     - 21 min 43 s
   * - ECO stage (``10_eco``, with its extraction)
     - 11:40:31
     - 12 min 37 s
   * - pin ECO, three passes (28, 4 and 0 items open after them)
     - 12:54:32
     - 74 min 1 s (35, 24 and 14 min)
   * - final database and fill, GDS
     - 12:55:56
     - 1 min 24 s
   * - ``signoff run`` (in ``make signoff``)
     - 13:28:20
     - 32 min 24 s (drc 1,943 s)
   * - own checks: floorplan, clock report, scan flush, four-state reset,
       current density, strict antennas
     - 13:47:46
     - 19 min 26 s

Same databases as run 027
-------------------------

Run 027 built ``afdfc18`` and was brought forward stage by stage; run 028
built ``f5bb0e0``, whose flow files equal ``afdfc18``'s (only documents
changed between them), in one pass from an empty folder. Every stage's
database, from ``1_synth.odb`` to ``final.odb``, and the final netlist are
byte for byte equal to run 027's (sha256 of each file). The final GDS has
the same length and differs in 2,274 bytes, all of them in the date fields
of its library and 378 cell records. Run 027's traces therefore hold for run
028, and the figures below are run 028's own.

From ``build/signoff/tdp_top/report.json`` and the own checks' output:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
   * - func setup at slow, typical, fast
     - +0.063, +2.048, +2.845 ns (worst endpoint
       ``g_lane[0].u_lane.u_phasor_gen.u_w_mul.re_save[47]``)
   * - func hold at fast, typical, slow
     - +0.050, +0.121, +0.206 ns
   * - shift setup at slow; shift hold at fast
     - +25.435 ns; +0.050 ns
   * - power at typical, peak window of ``test=sustained``
     - 118.12 mW (clock 36.89, SRAMs 11.33, leakage 0.066)
   * - static drop VDD, VSS (limit 1.6% at the measured power)
     - 1.172% (14.06 mV at ``clkbuf_7_127_0_clk_core_regs``), 0.902%
       (10.8 mV); 1.46% and 1.13% at 1.25 times the load
   * - current density at 1.25 times the load (``make current-density``)
     - 47.3% of the LEF limit
   * - logic cells (sign-off's count); placed cells, spacers aside
     - 47,662; 75,042
   * - cell area; utilization
     - 1,186,139 um2; 59.35%
   * - wire length; vias
     - 4,871,840 um; 485,058
   * - ``clk_core`` register arrival at slow, mean (min to max)
     - 2.861 ns (2.574 to 3.162), 6,066 registers with the 34 spare flops
   * - SRAM clock lead on the register mean, slow; fast
     - 0.412 to 0.475 ns; 0.168 to 0.222 ns
   * - scan chains
     - 7 of 861 or 862 ``clk_core`` flops, 1 of 156 ``clk_cfg`` flops; flushed
   * - spare cells; decap
     - 442 in 34 groups with 442 ties; 2.012 nF
   * - bench, gatesim, mutants, coverage
     - 16 of 16; 24 of 24; 29 of 30 and 18 of 20 in control logic; 100% of
       lines and branches
   * - netlist against the RTL
     - passed, 12 of 21,877 compare points on 20,000 random cycles

Density
-------

Sign-off's DRC leaves the density rules out (``note: density was not
checked``). The kit's density deck was run on run 028's final GDS, with the
block read as a chip of its own::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/tdp_top/final.gds -rd topcell=tdp_top \
     -rd report=density.lyrdb -rd log=density.log -rd threads=2

It took 17 minutes with 2 threads, beside the release run, and reported::

   Activ      Density % = 31.66%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.86%  [Min = 15.00%]
   Metal1     Density % = 31.48%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.96%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 18.38%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 22.13%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 20.96%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 16.24%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

It marked the global minimum of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, and 800 um windows below 25%: Activ 2, Metal1 1, Metal2 18,
Metal3 16, Metal4 14 and Metal5 11 of the 21 windows of each layer (worst
8.33% on Metal5, at x 0 to 800 um, y 1,200 to 2,000 um). No maximum and no
slit rule was marked. The integration notes (Fill and density) turn this
into the chip's fill.

Setup against added wire capacitance
------------------------------------

The chip's fill inside the block will add capacitance to its wires, and was
not extracted. As a sensitivity, every capacitance of the slow and fast
view parasitics (net totals, ground and coupling) was multiplied by a
factor with this script, resistances unchanged::

   # Multiply every capacitance of a SPEF (net totals, ground and coupling) by a factor; resistances stay.
   import sys
   src, dst, f = sys.argv[1], sys.argv[2], float(sys.argv[3])
   sec = None
   with open(src) as i, open(dst, 'w') as o:
       for line in i:
           if line.startswith('*D_NET'):
               p = line.split(); p[2] = '%.6g' % (float(p[2]) * f); o.write(' '.join(p) + '\n'); sec = None; continue
           if line.startswith('*'):
               sec = line.split()[0] if line.split() else None
               o.write(line); continue
           if sec == '*CAP':
               p = line.split()
               if len(p) in (3, 4):
                   p[-1] = '%.6g' % (float(p[-1]) * f); o.write(' '.join(p) + '\n'); continue
           o.write(line)

and the final database was timed with the kit's Liberty of that corner, the
scaled parasitics and ``constraints/func.sdc`` in OpenROAD
(``report_worst_slack``). The files were run 027's; run 028's final database
is the same, and its SPEF differ only in their date line. At factor 1 the
figures equal sign-off's.

.. list-table::
   :header-rows: 1

   * - wire capacitance
     - func setup at slow (ns)
     - worst endpoint
     - hold at fast (ns)
   * - as extracted
     - +0.0633
     - ``g_lane[0].u_lane.u_phasor_gen.u_w_mul.re_save[47]``
     - +0.0502
   * - 5% higher
     - -0.0332
     - the same
     - +0.0530
   * - 10% higher
     - -0.1408
     - ``g_lane[0].u_lane.u_phasor_gen.u_c_mul.im_save[50]``
     - +0.0555

Setup at slow is lost at about 3% of added wire capacitance. Fill adds
capacitance unevenly, by the space around each wire, so this is a measure
of the margin, not a prediction.

Antenna figures at the pins
---------------------------

``tdp_top.lef`` has no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on any pin.
The gate area behind each input was read from the final database, by an
OpenROAD session that lists the cell pins on each block pin's net, and the
``ANTENNAGATEAREA`` of those pins in the kit's cell LEF: 132 inputs drive 0.1092
um2, six 0.3146 um2 (``clk_cfg`` and five scan inputs), ``rst_core_n``
0.7254 um2 and ``clk_core`` 2.9016 um2 (two ``sg13g2_buf_16``); 29 inputs
have an ``sg13g2_antennanp`` at their load, and ``cfg_awaddr[1:0]`` and
``cfg_araddr[1:0]`` connect to nothing. The integration notes (Antenna data
at the pins) give the table and what the chip should do.

The 9 ps of setup against run 026
---------------------------------

Run 027 (and so run 028) kept +0.0633 ns at slow on the same endpoint as
run 026 (+0.0727 ns). Timing both final databases with their slow view
parasitics and the func constraints, path by path:

.. list-table::
   :header-rows: 1

   * - part of the path
     - run 026 (ns)
     - run 027 (ns)
     - change (ps)
   * - launch clock at ``g_lane[0].u_lane.first``
     - 3.0538
     - 3.1002
     - +46.4
   * - data, clock pin to D
     - 7.2314
     - 7.2236
     - -7.8
   * - capture clock at ``re_save[47]`` (next edge)
     - 10.9359
     - 10.9660
     - +30.1
   * - data required time
     - 10.3579
     - 10.3871
     - +29.2
   * - slack
     - +0.0727
     - +0.0633
     - -9.4

The launch clock rose by 46.4 ps and the capture clock by 30.1 ps. Most of
it is common to both: the ``clk_core`` input net, whose load rose from 121.7
to 134.5 fF, arrives 30.0 ps later at the launch side and 26.8 ps at the
capture side, and the launch side reaches ``clkbuf_6_12_0_clk_core_regs``
31.3 ps later in all. The difference lies in the last two levels to the
flag's flop: ``clkbuf_7_24_0_clk_core_regs`` drives five leaf buffers
(121 fF), where run 026's ``clkbuf_7_25_0_clk_core_regs`` drove four
(91 fF), and the flop now hangs on ``clkbuf_leaf_86_clk_core_regs``, 15.1 ps
later than on run 026's leaf. The spare flops joined the register tree in
run 027, and its leaves were clustered anew. Repair also built the flag's
fanout tree anew (``fanout50555`` to ``fanout50559``), 7.8 ps faster, which
leaves 9.4 ps.

The VDD drop against run 026
----------------------------

The worst VDD node is again in the b0 and b1 pair channel
(``runs/028-ir-map.txt``, which equals run 027's map). Against run 026's
map, the two tiles at y 2,153 to 2,279 um and x 863 to 1,110 um rose from
12.9 and 12.4 mV to 14.1 and 14.1 mV, while every other tile moved by
0.9 mV or less either way (the two tiles below them fell by 0.8 and
0.9 mV). The rise is local to that channel; which cells in it draw the
added current was not traced.

Not checked
-----------

- The fill's real effect on timing, crosstalk, signal-wire
  electromigration and dynamic drop (integration notes, Not checked).
- Antenna figures in the abstract; the views check compares pins' layer,
  size and place, not antenna data.
