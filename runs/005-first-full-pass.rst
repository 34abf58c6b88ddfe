Run 005: first full pass to GDS
===============================

Placement f of run 004 (commit ``e381677``) was taken through the clock trees,
global route, detailed route, fill, the ECO stage and the GDS merge
(``make THREADS=12 final gds``, stages 7 to final with 12 threads). The
figures below are from ``build/tdp_top/*.summary.rpt``: stages 7 and 8 with
estimated wires, stage 9 with placement estimates, the ECO stage and the final
database with OpenRCX parasitics from the kit's rules.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - placed
     - clock trees
     - global route
     - detailed route
     - final
   * - clk_core setup WNS, slow (ns)
     - +0.053
     - -0.144
     - -0.913
     - -3.870 extracted
     - -1.605
   * - clk_core setup TNS, slow (ns)
     - 0
     - -0.301
     - -19.4
     - -764 extracted
     - -221
   * - clk_core hold, fast (ns)
     - +0.044
     - +0.060
     - +0.042
     - -0.010 extracted
     - +0.048
   * - clk_cfg setup WNS, slow (ns)
     - +3.107
     - +2.760
     - +2.570
     - +1.420 extracted
     - +1.481
   * - global-route overflow
     - 96
     - 669
     - 669
     - n/a
     - n/a
   * - router violations
     - n/a
     - n/a
     - n/a
     - 60
     - 87
   * - utilization
     - 55.1%
     - 57.5%
     - 57.7%
     - 57.7%
     - 57.8%

The clock stage hung the 11 SRAM clock pins on the tree 0.40 to 0.48 ns ahead
of the registers' mean arrival at slow (``build/tdp_top/7_cts.log``, round
3). Detailed routing converged in 20 passes and 14 minutes, from 20,019
violations in the first pass to 60 (52 shorts and 8 spacing, on Metal4 near
the SRAM pins).

On extracted wires the routed design read -3.87 ns, against +0.07 ns with
placement estimates. The ECO stage found 433 slew and 224 capacitance
violations: the extracted capacitance of long nets is well above the
estimate's (a ``sg13g2_inv_1`` driving 0.36 pF with a 2.26 ns slew on the
reset tree into ``cfg_awready``). Its repair resized 817 cells and added 44
buffers and 96 hold buffers, read -0.49 ns on its own estimates, and rerouted
2,374 nets.

After the ECO reroute the router left 87 violations and the design read
-1.605 ns (TNS -221 ns over 496 endpoints) at slow, with hold met (+0.048 ns
at fast). The worst paths now end at the access clock gates that run 004 gave
each pulse-buffer bank: the read enable from the search sequencer reaches a
gate in a pair channel through one long net (``sg13g2_nand2_2`` driving 0.5 pF
with a 2.45 ns slew into ``u_bank_a1.u_access_gate``). A register for the
enable at each channel, or buffering of those nets, comes next.

The final stage renames a net that carries an instance's name: the channel's
scan-enable buffer and its net were both named ``scan_enable_channel_N``, and
Yosys refused the netlist in the first start of sign-off. Run 005 took that
rename after commit ``e381677``.

Antenna repair was left out of this pass. On two placements the global
router's reroute of the nets that ``repair_antennas`` touched ran for over 13
minutes for about 440 diodes without finishing. The detailed route stage
found 454 nets and 509 pins over the antenna rule, and sign-off counts them.
Setup repair inside an incremental global route made no progress in 18
minutes on placement d, so the route stage now repairs and then routes again.

Sign-off
--------

``make signoff`` was started on this database (``signoff run`` at -j 8). The
first start stopped in the netlist checks on a net named like an instance
(above). The second had judged these checks when this record was written:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - result
     - figure
   * - lock, design, bench, coverage
     - pass
     - bench 16 of 16, lines and branches 100%
   * - size, placement, grid, crossings, equiv, parasitics, corners
     - pass
     - equivalence compared with ``scan_en`` = 0
   * - structure
     - miss
     - ``cfg_bresp[0]`` and ``cfg_rresp[0]`` constant, address bits 1:0 unread,
       both as the specification has them; listed under ``[[allow]]`` since
   * - antenna
     - miss
     - 452 nets, worst ratio 439.7 against 200 at SRAM ``A_DIN`` pins
   * - electrical
     - miss
     - 549 pins over the slew limit, 212 over capacitance, 4 clock buffers at
       fanout 16
   * - slack
     - miss
     - func setup -4.087 ns at slow (552 of 13,733 endpoints), -3.42 ns at
       typical, -3.01 ns at fast; hold passes everywhere, shift passes

The worst setup path starts at ``scan_in[5]``: the configuration gives the
scan ports a 10 ns input budget in every mode, which is longer than the func
period, so the budget must be limited to shift mode with a func budget of
its own. Later in the same run gate simulation, macros, power (115 mW at typical),
IR (VDD 1.15%, VSS 1.04% against 1.6%), clocks, SDC, constraints and
exceptions passed. Routing found 11 shorts to the supplies and 99 router-rule
violations, and LVS one short between VDD, VSS and a clock net that follows
from them. The DRC deck had not finished when this was written.

The own checks on the same database all passed: the scan flush through the
eight chains (6 x 862 and 861 clk_core flops in seven chains, 156 clk_cfg),
the four-state reset simulation, current density at 1.25 times the sign-off
currents (worst 59.5% of the LEF limit, a VDD Metal1 rail), and the clock
report with extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 12 12 12 12

   * - clock, corner
     - sinks
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - clk_core, slow
     - registers
     - 6,031
     - 2.932
     - 3.160
     - 3.518
     - 0.586
   * - clk_core, slow
     - SRAMs
     - 11
     - 2.646
     - 2.701
     - 2.749
     - 0.103
   * - clk_cfg, slow
     - registers
     - 156
     - 3.004
     - 3.055
     - 3.092
     - 0.088
   * - clk_core, fast
     - registers
     - 6,031
     - 1.331
     - 1.441
     - 1.711
     - 0.381

The SRAM lead is 0.411 to 0.514 ns at slow (0.157 to 0.257 ns at fast).
