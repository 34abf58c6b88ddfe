Run 003: bench and mutants on the RTL
=====================================

``signoff run signoff/tdp_top.toml --only lock,design,bench,mutants -j 8`` on
a clean clone of commit ``dc2d3fe`` (RTL of ``be9ede6``, two lanes).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 224 s
    figures: bench_cell_cycles=12288 bench_peak_start_ns=19411 bench_peak_end_ns=36470

All 11 bench runs pass. ``test=sustained`` measures 12,288 cycles a cell at 24
rates, exactly the locked goal, and puts the peak-load window (window 1
bursting in while window 0 is searched) at 19,411 to 36,470 ns.

An earlier draw on commit ``b3f5f57`` left six survivors. The bench then got
aliasing-address checks and drain and reset cases aimed at them, and survivor
22 (address bit 11 of the write address) is now caught. Five survivors remain
and are open:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - mutant
     - change
     - state
   * - 7
     - ``u_ingest.s_ready`` stuck at 0 in ``begun | s_ready`` (drain logic)
     - open: needs a stop offered in the cycle a window's first beat is taken
   * - 20
     - ``u_search_ctrl.issue`` stuck at 1 for the slot counter
     - open: the slot only moves while issuing in every run; a stall with the
       slot visible in results is needed
   * - 33
     - ``u_axil_slave.rst`` stuck at 0 for ``read_req``
     - open: needs a read pending across ``rst_cfg_n`` whose phantom
       completion shows at the ports
   * - 104
     - plane-store queue read pointer bit inverted
     - open: the queue drains entries in an order that the results do not
       yet distinguish
   * - 107
     - ``cfg_arready`` inverted as the load condition of ``read_addr``
     - open: may not be observable by a master that keeps to the protocol;
       not proved

The bench's readings of the specification where it leaves room (for example
that ``cfg_awready`` always equals ``cfg_wready``, and that a beat offered in
the cycle ``RUN`` falls may or may not be taken) are in comments in
``tb/tdp_tb.sv``.

Also found and not yet fixed: with a random initial state
(``+verilator+rand+reset+2``, seed 18) an assertion in ``tdp_plane_store``
fires during the first reset, at 4 ns, because it is not gated by reset.
