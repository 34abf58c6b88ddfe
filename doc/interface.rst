Polperro-TDP interface
======================

``tdp_top`` takes radar samples from the fabric hub, searches every range cell
of each 64-pulse window over up to 24 chirp rates and 16 zoomed Doppler bins,
and sends one report beat for each detection. This note fixes what is seen at
the ports and registers, the arithmetic of every result, and the outcome
wherever requests meet. The reference model in ``model/`` implements it bit
for bit, and the testbench checks the RTL against that model.

Ports
-----

Every input and output is registered inside the block with no logic between
pin and flop other than buffers. The exception is the ready input of a channel
on which the block sends (``r_ready``, ``cfg_bready``, ``cfg_rready``), which
drives the load enable of that channel's output register directly. The reset
pins also clear the ready and valid flops of their own interfaces directly, as
well as feeding their pin registers, so that these outputs are low from the
first edge that samples the reset (Resets). There is no combinational path
from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - 120 MHz core clock
   * - ``clk_cfg``
     - in
     -
     - 60 MHz configuration clock, divided from the source of ``clk_core``;
       its edge arrives 0 to 0.5 ns after the coincident ``clk_core`` edge
   * - ``rst_core_n``
     - in
     - clk_core
     - core reset, active low, synchronous; input budget 4.0 ns
   * - ``rst_cfg_n``
     - in
     - clk_cfg
     - AXI4-Lite slave reset, active low, synchronous; input budget 8.3 ns
   * - ``s_valid``, ``s_data[63:0]``
     - in
     - clk_core
     - sample stream from the hub; 3.3 ns input budget
   * - ``s_ready``
     - out
     - clk_core
     - sample stream ready; 3.3 ns output budget
   * - ``r_valid``, ``r_data[63:0]``
     - out
     - clk_core
     - report stream; 4.2 ns output budget
   * - ``r_ready``
     - in
     - clk_core
     - report stream ready; 3.8 ns input budget
   * - ``cfg_*``
     - both
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data; 8.3 ns each way
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs (shift mode, 10 ns input budget at 40 ns; in
       functional mode they select nothing and hold a 4.0 ns budget)
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs (shift mode, 10 ns output budget at 40 ns; in
       functional mode they are low and hold a 4.0 ns budget)

The AXI4-Lite ports are ``cfg_awaddr[11:0]``, ``cfg_awvalid``,
``cfg_awready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``,
``cfg_wready``, ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``,
``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_rdata[31:0]``,
``cfg_rresp[1:0]``, ``cfg_rvalid`` and ``cfg_rready``. In the RTL the scan
outputs are driven low; the flow stitches the chains to them.

Both streams follow the usual valid/ready rule: a beat transfers on a rising
``clk_core`` edge at which valid and ready are both high, and a sender never
withdraws valid or changes data before the transfer.

Data formats
------------

A complex value is 32 bits, real part in bits 15:0 and imaginary part in bits
31:16, each two's complement. A phasor (rate table entry, zoom start, zoom
step) is such a value read as Q1.15, so 0x7FFF is just below 1.0.

Sample beat
^^^^^^^^^^^

A window is 2,048 beats in pulse-major order. Beat ``b`` of a window carries
pulse ``p = b div 32`` of range cells ``2 (b mod 32)`` in bits 31:0 and
``2 (b mod 32) + 1`` in bits 63:32. So the window holds 64 pulses of 64 range
cells.

Detector word and report beat
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The detector word keeps the per-cell result in the 64x64 SRAM. A report beat is
the detector word of the detected cell with the cell index and the window
parity added.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - content
   * - 15:0
     - ``peak``
     - largest magnitude of the cell's rate-Doppler plane
   * - 31:16
     - ``mean``
     - mean magnitude of the plane
   * - 36:32
     - ``rate``
     - rate index of the peak (0 to 23)
   * - 40:37
     - ``bin``
     - Doppler bin of the peak (0 to 15)
   * - 44:41
     - ``ratio_bin_lo``
     - neighbour at ``bin - 1``, same rate, as a ratio to the peak
   * - 48:45
     - ``ratio_bin_hi``
     - neighbour at ``bin + 1``, same rate
   * - 52:49
     - ``ratio_rate_lo``
     - neighbour at ``rate - 1``, same bin
   * - 56:53
     - ``ratio_rate_hi``
     - neighbour at ``rate + 1``, same bin
   * - 62:57
     - ``cell``
     - range cell (report beat only; 0 in the detector word)
   * - 63
     - ``parity``
     - window parity (report beat only; 0 in the detector word)

Arithmetic
----------

The model and the RTL compute the following exactly.

Complex multiply with rounding
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For phasors ``a`` and ``b``, ``cmul(a, b)`` forms the exact products
``pr = a.re b.re - a.im b.im`` and ``pi = a.re b.im + a.im b.re``, then rounds
each as ``sat16((p + 2^14) >>> 15)``. The shift is arithmetic (floor), and
``sat16`` clamps to -32768..32767. The rounding is half up.

Kernel
^^^^^^

The bin seeds come from the zoom registers: ``S[0] = ZOOM_START`` and
``S[k+1] = cmul(S[k], ZOOM_STEP)`` for ``k = 0 .. 14``.

For active rate ``r`` (``D = RATE_TABLE[r]``) and bin ``k``, the kernel over
pulses ``n = 0 .. 63`` is::

    c[0] = S[k]
    w[0] = 0x00007FFF                      (1.0)
    w[n+1] = cmul(w[n], c[n])
    c[n+1] = cmul(c[n], D)

Correlation
^^^^^^^^^^^

For cell ``m`` with samples ``x[n]`` (pulse ``n``), each term is the exact
complex product ``q = x[n] w[n]``, rounded as ``(q + 2^14) >>> 15`` with no
saturation (it fits 18 bits). The 64 rounded terms are summed exactly into
``A`` (24 bits per part).

Magnitude
^^^^^^^^^

With ``a = |A.re|``, ``b = |A.im|``, ``hi = max(a, b)`` and ``lo = min(a, b)``,
the estimate is ``e = hi + (lo >> 2) + (lo >> 3)`` and the magnitude is
``P[r][k] = min(65535, e >> 5)``.

Peak, mean and neighbours
^^^^^^^^^^^^^^^^^^^^^^^^^

The plane of a cell is ``P[r][k]`` for ``r = 0 .. R-1`` and ``k = 0 .. 15``,
where ``R`` is the window's rate count. The peak is scanned in address order
``r * 16 + k``, and the first occurrence of the largest value gives ``rate``
and ``bin``. The mean is ``floor(sum of P / (16 R))``.

Each neighbour outside the plane (``bin - 1`` at bin 0, ``bin + 1`` at bin 15,
``rate - 1`` at rate 0, ``rate + 1`` at rate ``R - 1``) counts as 0. A ratio is
``min(15, floor(16 v / peak))`` for neighbour value ``v``, and 0 when the peak
is 0.

Detection
^^^^^^^^^

At window end each cell ``c`` (0 to 63) is tested with the window's ``NREF``,
``GUARD``, ``RANK``, ``SCALE`` and ``PMR``. Its reference positions are
``c - GUARD - NREF`` to ``c - GUARD - 1`` and ``c + GUARD + 1`` to
``c + GUARD + NREF``. A position inside 0..63 contributes that cell's peak, and
one outside contributes 65535. ``X`` is the ``RANK``-th smallest of the
``2 NREF`` values (1 is the smallest, equal values counted separately). The
cell is detected when both hold::

    16 * peak > SCALE * X
    16 * peak > PMR * mean

Reports leave in increasing cell order, one beat per detected cell. The window
parity is bit 0 of the count of windows searched since ``rst_core_n``; the
first window is 0. A stop and restart does not reset it. Because a window
without detections sends no beat, the parity does not separate the reports of
the windows on either side of it.

Operation
---------

Start, stop and windows
^^^^^^^^^^^^^^^^^^^^^^^

After ``rst_core_n`` the engine is idle and ``s_ready`` is low. Writing
``CTRL.RUN = 1`` starts it. The first beat accepted after that is beat 0 of a
window, and every 2,048 accepted beats make one window. Windows fill the two
halves of the pulse buffer in turn. While a half is still being searched the
ingest cannot fill it, so ``s_ready`` stays low until the search of that half
ends. A full window is searched as soon as the lanes are free.

Writing ``CTRL.RUN = 0`` stops the engine by draining it. The ingest keeps
accepting beats until the window it has begun is complete, and then takes no
new window (``s_ready`` low). No window begins after the response to the
write of ``RUN = 0`` until ``RUN`` is set again. Every window already received
is searched and reported. Then ``STATUS.BUSY`` falls and the engine is idle. If
``RUN`` is set again during the drain, the engine simply continues, and window
alignment is kept because no window is ever cut short. Only ``rst_core_n``
abandons a window in progress; a hub that stops sending in mid-window leaves
the engine draining until then.

Cell time
^^^^^^^^^

``LANES`` is a parameter of ``tdp_top`` from 1 to 3, and elaboration stops on
any other value. Lane ``i`` of ``LANES`` searches rates ``i``, ``i + LANES``
and so on. With ``R`` active rates a cell takes exactly
``1024 ceil(R / LANES)`` cycles of ``clk_core``, since changes of rate pass
and bin group cost no cycle. The lanes are held only between cells, never
within one. A new cell waits until the peak search of the cell two before it
has ended, and a peak search waits for a stalled report stream and for the
detection pass of the previous window. Without a report stall only the first
cells of a window wait, and they go on at most 16 cycles after that detection
pass ends. The first cell of a full window starts at
most 16 cycles after the transfer of its last beat or after the lanes finish
the previous window, whichever is later. ``CELL_CYCLES`` shows the cycles of
the last completed cell.

Configuration timing
^^^^^^^^^^^^^^^^^^^^

``RATE_COUNT``, ``CFAR`` and ``PMR`` are copied into shadow registers in the
cycle in which the search of a window starts. That window, its peak search and
its detection use the copies, so a write in mid-window takes effect from the
next window whose search has not started. The kernel registers
(``ZOOM_START``, ``ZOOM_STEP`` and the rate table) can be written only while
the engine is idle (``STATUS.BUSY = 0``). A write to them while busy gets
SLVERR and changes nothing.

Backpressure
^^^^^^^^^^^^

Nothing is dropped. A stalled report stream holds the detection pass, which
holds the next cell's detector write, which holds the lanes, which holds the
release of a half, which drops ``s_ready``.

Registers
---------

AXI4-Lite addresses are byte addresses; bits 1:0 are ignored. Reserved bits
read 0 and ignore writes. Unmapped addresses answer SLVERR, with read data 0.
A write to a read-only register answers SLVERR and changes nothing. ``WSTRB``
selects bytes, and a byte whose strobe is low keeps its value. The checks below
apply to the value after merging the strobed bytes, and a write that fails
them answers SLVERR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 14 53

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5444500N
     - bits 31:4 0x5444500, bits 3:0 ``LANES`` (N)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``; bit 1 ``CLR_STATS``, write 1 to clear the counters,
       reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (running, or draining); bit 1 ``STOPPING``
       (``RUN = 0`` and ``BUSY = 1``)
   * - 0x00C
     - ``RATE_COUNT``
     - RW
     - 24
     - bits 4:0 ``R``, 1 to 24
   * - 0x010
     - ``ZOOM_START``
     - RW idle
     - 0x00007FFF
     - bin seed ``S[0]``, complex Q1.15
   * - 0x014
     - ``ZOOM_STEP``
     - RW idle
     - 0x0C8C7F61
     - bin step, complex Q1.15 (reset value is round(32767 exp(j 2 pi / 64)))
   * - 0x018
     - ``CFAR``
     - RW
     - 0x00300C28
     - bits 3:0 ``NREF`` (1 to 8), bits 5:4 ``GUARD`` (0 to 3), bits 12:8
       ``RANK`` (1 to ``2 NREF``), bits 23:16 ``SCALE`` (unsigned, 4
       fraction bits)
   * - 0x01C
     - ``PMR``
     - RW
     - 0x00000040
     - bits 7:0 ``PMR`` (unsigned, 4 fraction bits)
   * - 0x020
     - ``CELL_CYCLES``
     - RO
     - 0
     - bits 15:0, cycles of the last completed cell, from its first kernel
       cycle to its last
   * - 0x024
     - ``CELL_COUNT``
     - RO
     - 0
     - cells searched, 32 bits, wrapping
   * - 0x028
     - ``WINDOW_COUNT``
     - RO
     - 0
     - bits 15:0, windows whose reports are complete, wrapping
   * - 0x02C
     - ``DETECT_COUNT``
     - RO
     - 0
     - bits 15:0, report beats transferred, wrapping
   * - 0x100 + 4 r
     - ``RATE_TABLE[r]``
     - RW idle
     - 0x00007FFF
     - chirp-rate phasor ``D`` of rate ``r`` (0 to 23), complex Q1.15

The reset value of ``CFAR`` gives ``NREF = 8``, ``GUARD = 2``, ``RANK = 12``
and ``SCALE = 3.0``. ``CLR_STATS`` clears ``CELL_COUNT``, ``WINDOW_COUNT`` and
``DETECT_COUNT``. When it meets an increment in the same cycle the counter is
cleared and that increment is lost.

``CELL_COUNT`` and ``CELL_CYCLES`` change within 2 ``clk_core`` cycles of a
cell's last kernel cycle, and ``DETECT_COUNT`` within 2 cycles of the transfer
of a report beat. ``WINDOW_COUNT`` changes within 2 cycles of the end of the
window's detection pass. That pass ends at most 4,096 cycles after the last
kernel cycle of the window's search, plus every cycle in which a report beat
waits for ``r_ready``.

AXI4-Lite slave
^^^^^^^^^^^^^^^

The slave takes one write and one read at a time. It raises ``cfg_awready``
and ``cfg_wready`` together, for one cycle, when both ``cfg_awvalid`` and
``cfg_wvalid`` are high and no write response is waiting; a master must
therefore present address and data without waiting for either ready. It
raises ``cfg_arready`` when ``cfg_arvalid`` is high and no read response is
waiting. Responses are OKAY (0) or SLVERR (2).

When a write and a read are accepted in the same cycle, the write is performed
first, and the read returns the register after the write (or unchanged, if the
write was refused). The order in which the two responses appear is free.

The registers live in the ``clk_core`` domain, and each access passes from
the slave to them and back as a transfer between the two clocks. With its
valids high (``cfg_awvalid`` and ``cfg_wvalid``, or ``cfg_arvalid``) and no
response waiting, the slave raises its readies at the second ``clk_cfg`` edge
that samples them, so the address is taken at the third. ``cfg_bvalid`` rises
1 ``clk_cfg`` cycle after the handshake of a write, and ``cfg_rvalid`` at most
3 ``clk_cfg`` cycles after the handshake of a read.

Resets
------

Both resets are synchronous and active low. Each is registered at its pin and
distributed by a pipeline. A reset must be held low for at least its minimum
length while its clock runs, and the two may come in any order or overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - what it does alone
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Returns the engine, every register and counter to reset, empties both
       halves and abandons any window in progress, its search and its
       reports. ``s_ready`` and ``r_valid`` are low from the first edge that
       samples the reset low, until the engine is started again (``s_ready``)
       or a new report is ready (``r_valid``). A report beat cut off so is
       not sent. The AXI4-Lite slave takes no new address from the fourth
       ``clk_core`` edge that samples the reset low until the register file
       leaves reset. An access that it took before completes with SLVERR and
       no effect, or with its normal result if it was carried out before the
       reset reached the registers.
   * - ``rst_cfg_n``
     - 4 cycles of ``clk_cfg``
     - Returns the AXI4-Lite slave to idle. Ready and valid outputs of the
       slave are low from the first edge that samples the reset low until it
       ends. A transaction in progress is abandoned without a response. A
       write whose address and data were both accepted before the reset took
       effect is either carried out completely or not at all. Registers, the
       engine and both streams are not affected.

No port accepts a transfer while the logic behind it is in reset: the sample
and report streams during ``rst_core_n``, the AXI4-Lite channels during
``rst_cfg_n`` and, for new addresses, during ``rst_core_n``. An access offered
in the first cycle after a reset ends is accepted once the slave's own
pipeline has released, without loss.

Test mode
---------

With ``scan_en`` high every clock gate is open and every SRAM is disabled
(``A_MEN`` low), so the scan chains shift through all flops. In functional mode
``scan_en`` is 0.
