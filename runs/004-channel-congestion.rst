Run 004: congestion over the SRAM column
=======================================

The global-route estimate after placement in run 002 overflowed by 7,034
edges, and 95% of it lay on edges of zero capacity over the SRAM column, where
the macros block Metal1 to Metal4 and the grid takes most of Metal5. We took
four placements of the current RTL (``make place``, 4 threads) to find the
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
   * - d: registers and ties beside their macro pins (commit of this record)
     - 8,166
     - 8,142
     - +0.030
     - +0.050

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
in the west strip. The router sends them east over the macros because the
west strip runs out of vertical tracks. Counting the nets whose bounding box
crosses a horizontal line gives 950 to 1,590 crossings along the strip, against
about 1,450 vertical tracks on Metal2 and Metal4 across its 654 um, after the
layer adjustments and the grid's via stacks. A global route of placement a
with adjustments of 0.3 on Metal2 and Metal3 and 0.1 above gave 6,191, so more
tracks on the derated layers alone do not cure it.

The cause lies in the floorplan: the logic fills a strip 654 um wide and
2,918 um tall, so its nets are long and vertical, while the band between the
two halves of the column (784 by 594 um) is kept free of cells. A placement
with that band open to logic is recorded below when it has run.

What was not checked: the congestion picture of each run was not saved, and
placement d was not routed in detail before the full pass of run 005.
