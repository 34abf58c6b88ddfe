Run 001: first synthesis and the choice of LANES
================================================

The full RTL was synthesized with ``flow/synth.tcl`` (Yosys, ABC mapped for
delay at 8,333 ps, slow Liberty) in its per-unit form (``SYNTH_UNITS=1``,
hierarchy kept), once with ``LANES = 2`` and once with ``-G LANES=3``. All 11
macros are in both netlists at full size. Counts are logic cells without
buffers and ties, from ``1_synth_units.rpt``; RTL at commit ``b3f5f57``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit
     - logic (2 lanes)
     - flops (2 lanes)
     - logic (3 lanes)
     - flops (3 lanes)
   * - each lane
     - 15,157
     - 1,010
     - 15,169
     - 1,010
   * - ``u_search_ctrl``
     - 6,449
     - 630
     - 6,665
     - 732
   * - ``u_threshold``
     - 4,061
     - 521
     - 4,110
     - 548
   * - ``u_regs``
     - 3,766
     - 981
     - 3,792
     - 981
   * - ``u_pulse_buffer``
     - 2,313
     - 883
     - 2,313
     - 883
   * - ``u_plane_store``
     - 1,396
     - 355
     - 1,997
     - 464
   * - ``u_peak``
     - 1,140
     - 174
     - 1,157
     - 174
   * - ``u_report_out``
     - 722
     - 131
     - 527
     - 131
   * - ``u_axil_slave``
     - 339
     - 156
     - 339
     - 156
   * - ``u_ingest``
     - 250
     - 157
     - 250
     - 157
   * - ``u_detector_ram`` (read capture)
     - 142
     - 137
     - 142
     - 137
   * - top
     - 35
     - 3
     - 35
     - 3
   * - total
     - 50,947
     - 6,148
     - 66,820
     - 7,396

Two lanes (50,947) come nearer the planned 31,000 than three (66,820), so
``LANES`` stays 2, which also meets the cell-time goal exactly (12,288
cycles, ``test=sustained``).

The planned size was low. Each lane holds three complex multipliers of about
4,000 cells each (two in the phasor recursion, one in the correlation), and
the bin-seed generator in ``tdp_search_ctrl`` holds a fourth. The estimate of
the plan is therefore corrected to about 51,000 logic cells (0.78 mm2 of logic
before buffering), inside the specification's ceiling of 62,000 and its
synthesis bar of 1.5 times that. No logic was added or cut to move the count.

Weakness noted: the seed generator uses a full pipelined complex multiplier
for 15 products per rate pass; a sequential multiplier would save most of its
4,000 cells. It is left as it is until the RTL freeze review.
