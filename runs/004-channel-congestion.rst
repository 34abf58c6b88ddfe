Run 004: congestion over the SRAM column
=======================================

The global-route estimate after placement in run 002 overflowed by 7,034
edges, and 95% of it lay on edges of zero capacity over the SRAM column, where
the macros block Metal1 to Metal4 and the grid takes most of Metal5. Six
placements of the RTL were taken (``make place``, 4 threads) to find the
cause. Each figure below is from ``build/tdp_top/6_dpl.summary.rpt`` and the
congestion report of the estimate at the end of ``flow/place.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - placement
     - overflow
     - wire (mm)
     - WNS slow (ns)
     - hold fast (ns)
   * - run 002 (commit ``9b364ca``)
     - 7,034
     - n/a
     - +0.012
     - +0.051
   * - a: one write-data register per bank
     - 4,844
     - 5,969
     - +0.009
     - +0.045
   * - b: soft blockages over the channels, kept through detailed placement
     - 15,820
     - 10,191
     - -0.835
     - +0.051
   * - c: blockages removed after global placement, some registers left out
     - 10,176
     - 9,674
     - -0.837
     - +0.044
   * - d: registers and ties beside their macro pins (commit ``9948495``)
     - 8,166
     - 8,142
     - +0.030
     - +0.050
   * - e: as d, with the middle band open to logic (not committed)
     - 18,488
     - 9,170
     - +0.010
     - +0.050
   * - f: address registers per bank, channel cells and scan by channel (commit ``e381677``)
     - 96
     - 5,870
     - +0.053
     - +0.044

Placement a follows the RTL change of commit ``6fc0112``. Synthesis had
merged the write-data registers of two banks of a half, which lie in two
channels, so one register drove pins on both sides of a macro. The estimate
named the net ``u_pulse_buffer.data_b`` in 1,315 of 4,715 overflow markers.
Its loads showed the cause: the 8:1 read multiplexer of the pulse buffer had
been placed inside the channel of pair A2/A3, at the x of the macro pins,
because its inputs come from four channels stacked at the same x::

    u_pulse_buffer.data_b[110]: sg13g2_sdfrbp_1/Q (1263,2669)  sg13g2_a21oi_1/A2 (1264,922)

Placements b to d keep the global placer out of the pair channels and the
detector channel with soft blockages, and then move each macro's pin
registers and ties into its channel. In b the blockages stayed in place, and
detailed placement pushed every register to the channel mouth. In c a
membership error left a third of them outside. Placement d is the flow as
committed: the read multiplexer sits in the west strip, each register beside
its pin, and the placed timing holds.

The overflow of d is still 8,166, and its route is 1.7 times the sum of the
nets' bounding boxes, against 1.05 times for a. Of the overflow on
zero-capacity edges in placement a, 2,967 belongs to nets whose pins all lie
in the west strip. This suggested that the router sends them east over the
macros because the west strip runs out of vertical tracks. Counting the nets whose bounding box
crosses a horizontal line gives 950 to 1,590 crossings along the strip, against
about 1,450 vertical tracks on Metal2 and Metal4 across its 654 um, after the
layer adjustments and the grid's via stacks. A global route of placement a
with adjustments of 0.3 on Metal2 and Metal3 and 0.1 above gave 6,191, so more
tracks on the derated layers alone do not cure it.

The logic fills a strip 654 um wide and 2,918 um tall, so its nets are long
and vertical. Placement e opened the band between the two halves of the column
(784 by 674 um) to logic to shorten them, and the overflow doubled: logic in
the band reaches the pair channels over the macros. The band stays closed.

Reading the nets of placement d found three causes that remain:

* Synthesis still merges the address registers of the four banks of a half
  into one (only ``u_bank_a0.addr_q`` is left), and ``write_q`` in pairs, so
  about 40 nets join pins of two to four macros in different channels.
* The scan chains are stitched in a serpentine over 120 um bands, so each
  chain enters and leaves a pair channel many times. About 270 scan nets pass
  each channel mouth, with 188 ``RESET_B`` tie nets and 155 nets to
  ``A_DIN`` and ``A_BM``, against about 500 horizontal tracks.
* Detailed placement pushes part of the moved registers back out of the
  channel (90 of 452 for pair A0/A1).

Placement f fixes them. Each bank's address register loads on a clock gated
by the bank's read or write (an RTL change after the first freeze, with this
report as its reason; bench and mutants pass). Buffers from timing-driven
placement whose loads all lie in a channel move into it, ties go beside the
register they drive, every cell keeps 20 um clear of the mouth, and each
channel's scan enable comes from one buffer at its mouth. Scan stitching
keeps each channel's flops in one run of a chain. The reading of the scan
hops above was too high: only 6 to 34 chain hops crossed a mouth, and most of
the nets counted were read-data outputs, which also feed the next scan input.
The scan-enable buffer tree was the larger cause, with about 70 nets through
each mouth.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - placement
     - d
     - f
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 2,819 / 1,247 / 3,636 / 464
     - 5 / 34 / 27 / 30
   * - nets through the mouths A0/A1, A2/A3, B0/B1, B2/B3, detector
     - 617, 594, 616, 556, 345
     - 222, 228, 252, 221, 133
   * - scan hops across each mouth
     - 12, 8, 6, 34, 15
     - 2, 2, 2, 2, 4

About 220 nets through a pair mouth is close to what the function needs: 128
read-data nets, 64 write-data, 9 address, about 10 control, the clock, scan
enable and two scan hops. Of the 96 left, 77 lie in the middle band between
the plane store and the column, whose channel is not kept like the others.
The mouth counts came from scripts outside the repository. The extra
registers widen the derived core by one site, so the outline was frozen from
placement f. The full pass of run 005 starts from it.

A route of placement d had been started before f existed. After the clock
trees its global route overflowed by 8,791, setup read -1.99 ns on the
detoured routes, antenna repair on the global route did not finish its reroute
of 446 diodes in 20 minutes, and the first detailed-route pass left 35,447
violations. That route was stopped.

Finding 14 of the design review was checked here too: ``test=reset_min``
with a random initial state (Verilator ``+verilator+rand+reset+2``, seeds 18,
3 and 7) passes, and no RTL check fires during the first reset.

What was not checked: the congestion picture of each run was not saved.
