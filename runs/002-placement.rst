Run 002: placement at 8.333 ns
==============================

The full netlist (two lanes, all 11 macros) was taken through scan
replacement, the designed floorplan, the power grid, global placement, scan
stitching by location and detailed placement with timing repair
(``make place``, flow at commit ``6c62c52``, 4 threads). Timing below is
``build/tdp_top/6_dpl.summary.rpt``, ideal clocks, slow and fast corners
loaded together.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - figure
     - floorplan (before repair)
     - global placement
     - detailed placement
   * - clk_core setup WNS, slow (ns)
     - -21.650
     - -1.290
     - +0.012
   * - clk_core setup TNS, slow (ns)
     - -11,787
     - -14.3
     - 0
   * - clk_core hold WNS, fast (ns)
     - -0.308
     - -0.308
     - +0.051
   * - clk_cfg setup WNS, slow (ns)
     - +4.388
     - +4.814
     - +2.286
   * - clk_cfg hold WNS, fast (ns)
     - -0.456
     - -0.458
     - +0.052
   * - utilization
     - 53.0%
     - 54.1%
     - 56.0%
   * - instances
     - 54,034
     - 60,174
     - 68,209

The outline is 1,469 x 3,020 um of die for a 4.19 mm2 core, sized by the
floorplan script for 53.0% at the start of placement. The -21.65 ns before
repair comes from unbuffered high-fanout nets timed with placement wires
(the lane's ``pulse == 0`` decode drives about 70 loads through one gate). The
repair stages buffer them.

The worst placed path runs from the shared ``pulse`` register of the lanes
(synthesis merged the equal registers of both lanes) through the seed
selection into the first Booth stage of the phasor multiply::

    Startpoint: g_lane[0].u_lane.pulse[4]$_DFFE_PP_
    Endpoint:   g_lane[1].u_lane.u_phasor_gen.u_w_mul.re_save[48]$_DFF_P_/D
                                  7.65   data arrival time
                                  7.66   data required time
                                  0.01   slack (MET)

This meets the pre-freeze target (clk_core WNS no worse than -0.42 ns), with
hold met at both corners. It leaves almost no margin for the clock tree.

Not met or not checked:

* The global-route estimate reports 8,448 congested tiles, mostly around
  x = 820 to 870 um, at the mouths of the pulse-buffer pin channels and the
  middle band. Detailed routing must wait until this overflow is gone.
* Clock trees, routing, parasitic extraction and the full sign-off were not
  run.

The layout picture is ``runs/tdp_top_placed.png`` (this run's database,
written by KLayout from the DEF).
