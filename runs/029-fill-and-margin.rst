Run 029: fill and setup margin, trials on run 028
=================================================

Run 028 (release 1.0) held no fill, and setup at slow kept +0.063 ns on the
path from lane 0's pulse-0 flag (``g_lane[0].u_lane.first``) into
``u_w_mul.re_save[47]``. Run 029 is a set of trials on run 028's databases
that decided the fill and the fix of that path for release 1.1.

The flag's path at slow
-----------------------

From sign-off's setup report of run 028 (``func``, slow):

.. code-block:: text

   3.1002 ^ g_lane[0].u_lane.first$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
   3.5378 ^ g_lane[0].u_lane.first$_DFFE_PP_/Q (sg13g2_sdfrbp_1)
   4.9264 ^ fanout50555/X (sg13g2_buf_4)          seven buffers, 1.39 ns
   5.9177 v _158756_/Y (sg13g2_a22oi_1)           the seed select
  10.3238 ^ ...u_w_mul.re_save[47]$_DFF_P_/D       Booth rows and carry-save tree, 4.4 ns
  10.9660 ^ ...u_w_mul.re_save[47]$_DFF_P_/CLK     capture, 2.633 ns after the edge
           0.0633   slack (MET)

Three parts add up: the flag's 70 loads hang on a chain of seven buffers
(1.39 ns); the multiply's rows and tree take 4.4 ns; and the capture flop's
clock arrives 0.47 ns before the launch flop's. The loop's flops sit on the
gated clock of ``u_phasor_gen.u_clock_gate``, whose gate the tree hangs on
the macro branch, while the flag is on the register tree, which is later by
the SRAM lead. The same skew helps the paths out of the loop: the worst path
from the loop to the term multiply kept +0.53 ns in lane 0 and +0.46 ns in
lane 1, against +0.063 and +0.27 ns into the loops. 361 of the 770 setup
endpoints under 0.6 ns started at the two flags; the next worst started at
``seed[1]`` (+0.19 ns, also into the loop), ``rate_d[21]`` (+0.23 ns) and the
SRAM outputs (+0.215 ns).

Trial A: four copies of the flag
--------------------------------

The RTL gave each lane four copies of the flag register, one for each 16-bit
half of the two seed selects (about 19 loads each), with the place stage
moving each copy to its loads. The bench, coverage and mutants passed
(mutants as in run 028: 29 of 30 and 18 of 20, the same survivors). Built to
global route from synthesis:

.. list-table::
   :header-rows: 1

   * - global route, slow
     - run 028
     - trial A
   * - WNS (ns)
     - -0.539
     - -0.801
   * - TNS (ns)
     - -8.224
     - -46.675
   * - failing endpoints
     - 92
     - 250
   * - lane 1 flag into ``u_w_mul``
     - -0.25
     - -0.72 (from copy ``first[6]``)

A copy's path still crossed eight buffers, now behind the select: each select
output drives the Booth rows of two multipliers, and synthesis folds the
select into the row logic, so the fanout moves from the flag to the select's
outputs. Synthesis also mapped the status counter differently (``cell_end``
to ``u_regs.cell_count[30]``, -0.80 against -0.54 ns). Trial A was dropped and
the RTL left as frozen.

Trial B: the loops' clock delayed
---------------------------------

The clock stage, once setup is repaired, puts ``sg13g2_buf_8`` buffers ahead
of each loop's clock gate until the worst path into the loop and the worst
path out differ by less than 0.15 ns, and repairs setup again. Balancing
before the first repair overshot: there the paths in read up to 0.8 ns worse
than the paths out, and lane 0 took the most buffers allowed (four), which
left -0.152 ns out of the loop. After the repair:

.. code-block:: text

   phasor loop clock of lane 0: 3 buffers, from -0.051 ns in, 0.514 ns out to 0.217 ns in, 0.214 ns out
   phasor loop clock of lane 1: 1 buffers, from 0.000 ns in, 0.192 ns out to 0.096 ns in, 0.085 ns out

.. list-table::
   :header-rows: 1

   * - slow
     - run 028
     - trial B
   * - clock stage WNS / TNS (ns), endpoints
     - -0.684 / -2.756, 25
     - -0.508 / -1.704, 8
   * - global route WNS / TNS (ns), endpoints
     - -0.539 / -8.224, 92
     - -0.818 / -7.395, 70

No path into a loop is among the worst at global route. The worst is again
``cell_end`` to ``u_regs.cell_count[30]``, whose data path reads 0.28 ns
longer than in run 028 on the same clocks (launch 3.65 ns, required
10.74 ns); in run 028 the ECO and pin ECO stages took that path from -0.54 ns
at global route to above the block's worst. Trial B went into the release 1.1
run, which shows whether the later stages recover it.

Fill
----

Fill on run 028's database, with the platform's fill shapes alone at their
1.0 um spacing to other metal, left Metal2 and Metal3 at 16.7% and 17.6% in
the emptiest window of the logic. Shapes down to the kit's 1 um width and a
spacing per layer brought every window of Metal1 to Metal5 over 27% (the
spacings and windows are in doc/plan.rst, Fill). With those and the Activ
fill, the kit's density deck on run 028's GDS reported:

.. list-table::
   :header-rows: 1

   * - layer
     - run 028, global
     - with fill, global
     - rules broken with fill
   * - Activ
     - 31.66%
     - 38.69%
     - none (two windows and the global minimum before)
   * - GatPoly
     - 19.86%
     - 19.86%
     - none
   * - Metal1
     - 31.48%
     - 35.77%
     - none
   * - Metal2
     - 16.96%
     - 36.11%
     - none
   * - Metal3
     - 18.38%
     - 36.53%
     - none
   * - Metal4
     - 22.13%
     - 40.14%
     - none
   * - Metal5
     - 20.96%
     - 42.80%
     - none
   * - TopMetal1
     - 16.24%
     - 48.09%
     - none
   * - TopMetal2
     - 0.00%
     - 0.00%
     - TM2.c, the chip's layer

That trial used spacings of 2.0, 0.5, 0.6, 0.8 and 2.0 um on Metal1 to
Metal5; the flow takes 3.0, 0.6, 0.6, 1.0 and 2.0 um, the widest that the
rule of doc/plan.rst allows. Sign-off's ``lvs`` and ``routing`` passed on
that filled trial layout (991 s and 1,103 s, against 783 s and 752 s without
fill); its ``drc`` did not finish inside this record.

Does sign-off's extraction read fill?
-------------------------------------

Sign-off extracts the database with OpenRCX and the kit's rules. The same
extraction of run 028's database before and after ``density_fill`` gave
equal capacitance on every one of 74,532 nets; with the fill shapes turned
into ``VSS`` wires it did not:

.. code-block:: text

   g_lane[0].u_lane.seed[1]          without fill   *D_NET *49863 0.101869
                                     fill shapes    *D_NET *49863 0.101869
                                     fill on VSS    *D_NET *49863 0.10343
   g_lane[0].u_lane.term_first[2]    without fill   *D_NET *49916 0.0432895
                                     fill shapes    *D_NET *49916 0.0432895
                                     fill on VSS    *D_NET *49916 0.0446677

Over all nets, fill on ``VSS`` (at 1.0 um from other metal) added 3.8% to the
total capacitance, 0.6% to the median net. Sign-off's timing therefore stays
the timing without fill, and ``make filled-timing`` stands in for the filled
timing: the fill joins ``VSS``, which bounds floating fill from above, and
the block is extracted and timed at sign-off's corner scaling (capacitance
1.12 at slow, 0.88 at fast). On run 028's database without fill it reads
sign-off's figures exactly (+0.0633 ns setup at slow, +0.0502 ns hold at
fast). On run 028 with the trial fill:

.. list-table::
   :header-rows: 1

   * - run 028, fill on VSS
     - worst slack (ns)
     - path
   * - setup, slow
     - -0.0152
     - ``first`` to ``u_c_mul.im_save[50]``, lane 0
   * - setup, slow, wires +5%
     - -0.1555
     - the same
   * - setup, slow, wires +10%
     - -0.2985
     - the same
   * - hold, fast
     - +0.0490
     -

Timed fill
----------

The fill then became timed: after ``density_fill``, fill within 2 um of a
wire of a net on a setup path under 0.3 ns of slack at slow (on the last pin
ECO pass's extraction), and within 1 um on the layers above and below, is
taken away again. On run 028's database, from its pin ECO stage's DEF:

.. list-table::
   :header-rows: 1

   * - trial
     - spacing on Metal1 to Metal5 (um)
     - timed distance (um)
     - fill shapes taken away
     - lowest window, Metal2 / 3 / 4 / 5
     - setup at slow, fill on ``VSS`` (ns)
   * - untimed
     - 2.0, 0.5, 0.6, 0.8, 2.0
     - none
     - 0
     - 29.01 / 29.52 / 28.77 / 28.98%
     - -0.0152
   * - t
     - 3.0, 0.6, 0.6, 1.0, 2.0
     - 2.0 and 1.0
     - 49,917
     - 24.80 / 25.68 / 25.87 / 26.40%
     - +0.0529
   * - V2
     - 3.0, 0.5, 0.6, 0.8, 2.0
     - 1.5 and 0.5
     - 44,328
     - 26.78 / 26.27 / 27.33 / 26.83%
     - +0.0500
   * - V1 (taken, with Metal5 at 2.0)
     - 3.0, 0.5, 0.5, 0.8, 1.5
     - 2.0 and 1.0
     - 57,321
     - 26.31 / 26.86 / 27.11 / 29.48%
     - +0.0511

1,383 nets lay on paths under 0.3 ns, 1,326 of them routed. Trial t broke
the Metal2 window rule, so the spacings were narrowed until every layer
kept 26% after the removal. The flow takes V1's spacings with Metal5 at
2.0 um, whose window read 26.40% in trial t. The windows here are the
unfilled GDS's density plus the fill shapes that fall in each window, read
from the database; the kit's deck judges the release run's GDS.

A first version of the wire walk read the point of a path that starts at a
junction as the origin and took away 492,230 fill shapes; only straight
steps between two points on one layer count now.
