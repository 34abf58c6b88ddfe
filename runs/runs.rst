Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner (setup) and the fast corner (hold), with scan flops, clock gates, 5%
derates and the specification's uncertainties, ideal clocks before the tree.
Overflow is from the global-route estimate. DRC is not counted before routing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 12 12 12 12 8 14

   * - run
     - stage reached
     - commit
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core area (mm2)
   * - 001
     - synthesis
     - b3f5f57
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 002
     - detailed placement
     - 6c62c52
     - +0.012
     - 0
     - +0.051
     - 8,448 congested tiles
     - not run
     - 4.19

   * - 003
     - bench and mutants
     - dc2d3fe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 004
     - detailed placement (placement d)
     - 9948495
     - +0.030
     - 0
     - +0.050
     - 8,166
     - not run
     - 4.26
   * - 005
     - sign-off (stopped in the DRC deck)
     - e381677
     - -1.605
     - -221
     - +0.048
     - 669
     - 87 router
     - 4.26

   * - 006
     - sign-off, clean checkout (SIGNOFF FAIL)
     - 1a405d0
     - -7.294
     - -1,811
     - +0.001
     - 778 after the clock trees
     - 0 router
     - 4.26
   * - 007
     - sign-off, clean checkout (SIGNOFF FAIL)
     - 2bc07fe
     - -12.189
     - -2,278
     - +0.043
     - 803 after the clock trees
     - 3 router
     - 4.26
   * - 008
     - sign-off, clean checkout (SIGNOFF FAIL on two stale pending rows)
     - 4ea6e59
     - -2.760
     - -398
     - +0.080
     - 722 after the clock trees, 1 final
     - 0
     - 4.26
   * - 009
     - sign-off, clean checkout (SIGNOFF FAIL: record held run 008's figures)
     - e5ab743
     - -1.980
     - -358
     - +0.082
     - 318 after the clock trees, 318 final (gcells of no capacity)
     - 0
     - 4.26
   * - 010
     - sign-off, run 009's routed database through a new ECO stage (SIGNOFF OPEN)
     - c431bd2
     - -0.095
     - -0.140
     - +0.081
     - as run 009
     - 0
     - 4.26
   * - 011
     - sign-off, run 009's routed database through the ECO stage at wider margins (SIGNOFF FAIL on the stale slack row; timing met)
     - 6b3ffeb
     - +0.041
     - 0
     - +0.062
     - as run 009
     - 0
     - 4.26
   * - 012
     - sign-off, ``make signoff`` from a clean checkout, continued after two flow fixes (SIGNOFF FAIL: setup -0.038 ns on 2 endpoints; antenna row stale)
     - e36e554, 747eb33
     - -0.038
     - -0.067
     - +0.066
     - 318
     - 0
     - 4.26
   * - 013
     - sign-off, the pin ECO stage at wider margins on run 012's ECO database (SIGNOFF FAIL only on three stale pending rows; every item met)
     - 840f99c
     - +0.063
     - 0
     - +0.069
     - as run 012
     - 0
     - 4.26
   * - 014
     - sign-off, ``make signoff`` from the clock trees on, with run 012's placement (SIGNOFF PASS)
     - 00f28f2, ca90f1a
     - +0.016
     - 0
     - +0.067
     - 318
     - 0
     - 4.26
   * - 015
     - sign-off, ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - 1e4056c
     - +0.016
     - 0
     - +0.067
     - 318
     - 0
     - 4.26
   * - 016
     - sign-off, ``make signoff`` from a clean checkout, macro-crossing buffers (SIGNOFF FAIL: 2 SRAM inputs' slew)
     - 3305a45
     - +0.012
     - 0
     - +0.085
     - 0
     - 0
     - 4.26
   * - 017
     - pin ECO with antenna margin, from run 016's routed database; stopped in sign-off
     - 905ef90
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 4.26
   * - 018
     - two-pass pin ECO, from run 016's routed database; stopped in the second pass
     - 64889e3
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 4.26
   * - 019
     - sign-off, ``make signoff`` from the pin ECO stage on, with run 016's stages (SIGNOFF PASS)
     - 41b17d9, 753d92b
     - +0.046
     - 0
     - +0.085
     - 0
     - 0
     - 4.26
   * - 020
     - sign-off, ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - bfd3820
     - +0.046
     - 0
     - +0.085
     - 0
     - 0
     - 4.26
   * - 021
     - sign-off, ``make signoff`` from the pin ECO stage on, with run 020's stages (SIGNOFF PASS)
     - 6c28277
     - +0.150
     - 0
     - +0.083
     - 0
     - 0
     - 4.26
   * - 022
     - sign-off, ``make signoff`` from a clean checkout (SIGNOFF FAIL: setup at slow, record)
     - a9632fc
     - -0.272
     - -0.460
     - +0.032
     - 0
     - 0
     - 4.26
   * - 023
     - sign-off, ``make signoff`` from the pin ECO stage on, with run 022's stages (SIGNOFF FAIL: setup at slow, record)
     - 7797d9c
     - -0.016
     - -0.016
     - +0.032
     - 0
     - 0
     - 4.26
   * - 024
     - sign-off, ``make signoff`` from the pin ECO stage on, with run 022's stages (SIGNOFF FAIL: one SRAM output's capacitance)
     - c6e2105
     - +0.055
     - 0
     - +0.032
     - 0
     - 0
     - 4.26
   * - 025
     - sign-off, ``make pin-eco`` and ``make signoff`` with run 024's stages up to the ECO stage (SIGNOFF FAIL: two pending rows that no longer failed)
     - d7ba313
     - +0.073
     - 0
     - +0.031
     - 0
     - 0
     - 4.26
   * - 026
     - sign-off, ``make signoff`` from a clean checkout (SIGNOFF PASS; every own check passed)
     - 4147f02
     - +0.073
     - 0
     - +0.031
     - 0
     - 0
     - 4.26
   * - 027
     - sign-off, ``make signoff`` from a clean checkout with spare cells and decap (SIGNOFF PASS; every own check passed)
     - afdfc18
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - 4.26
   * - 028
     - release 1.0: ``make signoff`` from a clean checkout, then ``signoff run --release --record`` and ``make views`` (SIGNOFF PASS twice; every own check and the views check passed)
     - f5bb0e0
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - 4.26
   * - 029 A
     - global route: four copies of each lane's pulse-0 flag in the RTL, from synthesis (dropped)
     - d7eab9d and an RTL patch
     - -0.801
     - -46.675
     - -0.051
     - 0
     - not run
     - 4.26
   * - 029 B
     - global route: the phasor loops' clock delayed, from run 028's placement
     - edbba56
     - -0.818
     - -7.395
     - -0.029
     - 0
     - not run
     - 4.26
   * - 030
     - release 1.1: ``make signoff`` from an empty build folder (the ECO stage fixed and the timed fill pulled in on the way), ``signoff run --release`` (SIGNOFF PASS), ``--record``, ``make views``
     - 3956436
     - +0.070 (+0.045 with the fill on VSS)
     - 0
     - +0.040
     - 0
     - 0
     - 4.26
   * - 031
     - release 1.2 layout: ECO stage with the rebuilt ``scan_en`` tree; the pin ECO stage stopped (DRT-0106), no sign-off
     - 9209383
     - -0.542 (ECO stage, in-session extraction)
     - -1.671
     - +0.010
     - 11
     - 0
     - 4.26
   * - 035
     - release 1.2 layout: run 034's setup ECO result, then the useful skew ECO and final stages; ``make signoff``
     - 03e6306
     - +0.103 (sign-off)
     - 0
     - +0.042
     - 6 (run 033's global route)
     - 0
     - 4.26

Records: run 001 (first synthesis and the choice of ``LANES``), run 002
(placement at 8.333 ns), run 003 (bench and mutants), run 004 (congestion over
the SRAM column, six placements), run 005 (first full pass and sign-off), run 006 (fixes from run 005 and
``make signoff`` from a clean checkout), run 007 (``make signoff`` from a clean
checkout with the scan fix), run 008 (the middle band moved into the east
column, floorplan trials, ``make signoff`` from a clean checkout), run 009
(detour-aware wire estimates, a flow slew limit and the pulse-0 register,
``make signoff`` from a clean checkout), run 010 (setup repair by sizing in the
ECO stage, from run 009's routed database), run 011 (ECO repair at 25% margins
without ``sg13g2_buf_1``, from run 009's routed database; setup met), run 012
(SRAM clock taps clear of macros, the pin ECO stage on extracted wires,
``make signoff`` from a clean checkout), run 013 (the pin ECO stage at wider
margins, from run 012's ECO database; every sign-off item met), run 014
(``make signoff`` from the clock trees on with the lone-register fix;
SIGNOFF PASS), run 015 (``make signoff`` from a clean checkout; SIGNOFF PASS,
the same databases as run 014), run 016 (buffers round the SRAM column, no
global-route overflow, ``make signoff`` from a clean checkout; SIGNOFF FAIL on
two SRAM inputs' slew), runs 017 and 018 (stopped; one record), run 019 (the two-pass pin ECO stage
with an antenna margin, from run 016's stages; SIGNOFF PASS), run 020 (``make signoff``
from a clean checkout; SIGNOFF PASS, the same databases as run 019), run 021 (the pin ECO
stage on sign-off's corner parasitics, with hold delay cells bypassed on setup paths; SIGNOFF PASS), runs 022
to 024 (one record: sign-off on the kit's Liberty, a pulse-0 flag register for each lane, rebuffer chains
removed after every setup repair, ``make signoff`` from a clean checkout; then oversized inverters and
buffers downsized in the pin ECO stage, from run 022's stages, and SRAM output buffers left at their size), runs 025 and 026 (one record: SRAM clock
leads retuned on extracted wires and pin ECO passes until nothing is open; ``make signoff`` from a clean
checkout ends in SIGNOFF PASS), run 027 (spare cells, decap, SRAM clock leads set by the clock stage, and
the ECO and final stages made to work around the decap; ``make signoff`` from a clean checkout), run 028
(release 1.0 from a clean checkout: ``make signoff``, the release run with ``--record``, the hand-off views;
the kit's density deck, the setup margin against added wire capacitance, the pins' antenna figures, and the
cause of run 027's 9 ps), run 029 (trials on run 028: four copies of the pulse-0 flag, the phasor loops'
clock delayed, the fill's shapes and spacings, and whether sign-off's extraction reads fill), run 030
(release 1.1: fill, the loops' clock, filled timing and antenna figures in the abstract), run 031
(release 1.2's layout: ``scan_en`` timed in shift, its tree rebuilt in the ECO stage, the pin ECO stage read
through DEF, the setup ECO stage; SIGNOFF FAIL on the slew at SRAM bank a0's clock pin), run 032 (release 1.2 laid out again from the clock stage with the SRAM tap reach, the fill's window floor, the fill allowance of the setup ECO stage and SRAM clock nets clear of fill; stopped in the ECO stage when its machine was shut down), run 033 (the same flow from synthesis in an empty build folder; its figures to detailed routing equal run 032's; setup ECO ended at -0.142 ns on the ``CELL_COUNT`` carry), run 034 (run 033 from the setup ECO stage with oversized loads taken down; its passes ended at -0.107, -0.043 and -0.055 ns at slow), run 035 (the useful skew ECO stage on run 034's setup ECO result: 10 registers delayed by 15 buffers at their clock pins, setup at slow +0.103 ns in sign-off).
