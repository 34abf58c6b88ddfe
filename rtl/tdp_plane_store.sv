// Ping-pong rate-Doppler plane store with per-lane write queues.
module tdp_plane_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  // lane results
  input  logic [LANES-1:0]      result_valid,
  input  logic [LANES*9-1:0]    result_addr,
  input  logic [LANES*16-1:0]   result_mag,
  // cell hand-off from the search
  input  logic                  cell_end,
  input  logic [5:0]            end_cell,
  input  logic                  end_last,
  input  logic [4:0]            window_rate_count,
  input  logic [18:0]           window_cfar,
  input  logic [7:0]            window_pmr,
  input  logic                  window_parity,
  output logic                  cell_ok,
  // peak search
  input  logic                  peak_idle,
  output logic                  peak_start,
  output logic [5:0]            peak_cell,
  output logic                  peak_last,
  output logic [4:0]            peak_rate_count,
  output logic [18:0]           peak_cfar,
  output logic [7:0]            peak_pmr,
  output logic                  peak_parity,
  input  logic                  peak_read,
  input  logic [8:0]            peak_addr,
  output logic [15:0]           peak_data,     // three cycles after peak_read
  output logic                  active
);

  // WRITE QUEUES
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] pop;
  logic [24:0]      head [LANES];
  logic [1:0]       turn;

  // The state before the first reset is arbitrary, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_queue
    logic [24:0] entry [4];
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= 2'd0;
        read_ptr  <= 2'd0;
        count     <= 3'd0;
      end else begin
        if (result_valid[i]) begin
          write_ptr <= write_ptr + 2'd1;
        end
        if (pop[i]) begin
          read_ptr <= read_ptr + 2'd1;
        end
        count <= count + 3'(result_valid[i]) - 3'(pop[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid[i]) begin
        entry[write_ptr] <= {result_addr[i*9 +: 9], result_mag[i*16 +: 16]};
      end
    end

    assign queue_empty[i] = count == 3'd0;
    assign pop[i]         = (turn == 2'(i)) & ~queue_empty[i];
    assign head[i]        = entry[read_ptr];

    always_ff @(posedge clk) begin
      if (!rst && checks_on) begin
        assert (!(result_valid[i] && count == 3'd4));
      end
    end
  end

  // DRAIN IN TURN
  logic        drain;
  logic [24:0] drain_entry;

  always_ff @(posedge clk) begin
    if (rst || turn == 2'(LANES - 1)) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign drain = |pop;

  always_comb begin
    drain_entry = head[0];
    for (int i = 1; i < LANES; i++) begin
      if (turn == 2'(i)) begin
        drain_entry = head[i];
      end
    end
  end

  // SWAP
  // Results of a cell come at most 16 cycles after its last issue, so the
  // swap waits 17 cycles after cell_end and then for empty queues and an idle
  // peak search.
  logic       write_plane;
  logic       tail_pending;
  logic [4:0] tail_wait;
  logic       swap;

  assign swap    = tail_pending & (tail_wait == 5'd0) & (&queue_empty) & peak_idle;
  assign cell_ok = peak_idle | ~(tail_pending | cell_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_plane  <= 1'b0;
      tail_pending <= 1'b0;
      tail_wait    <= 5'd0;
    end else begin
      if (cell_end) begin
        tail_pending <= 1'b1;
        tail_wait    <= 5'd17;
      end else if (swap) begin
        tail_pending <= 1'b0;
        write_plane  <= ~write_plane;
      end else if (tail_wait != 5'd0) begin
        tail_wait <= tail_wait - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_end) begin
      peak_cell       <= end_cell;
      peak_last       <= end_last;
      peak_rate_count <= window_rate_count;
      peak_cfar       <= window_cfar;
      peak_pmr        <= window_pmr;
      peak_parity     <= window_parity;
    end
  end

  assign peak_start = swap;
  assign active     = cell_end | tail_pending | ~(&queue_empty);

  // PLANES
  logic [8:0]  addr_0;
  logic [8:0]  addr_1;
  logic [15:0] data_0;
  logic [15:0] data_1;

  assign addr_0 = write_plane ? peak_addr : drain_entry[24:16];
  assign addr_1 = write_plane ? drain_entry[24:16] : peak_addr;

  tdp_sram_512x16 u_plane0 (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .write    (drain & ~write_plane),
    .read     (peak_read & write_plane),
    .addr     (addr_0),
    .data_in  (drain_entry[15:0]),
    .data_out (data_0)
  );

  tdp_sram_512x16 u_plane1 (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .write    (drain & write_plane),
    .read     (peak_read & ~write_plane),
    .addr     (addr_1),
    .data_in  (drain_entry[15:0]),
    .data_out (data_1)
  );

  assign peak_data = write_plane ? data_0 : data_1;

  // CHECKS
  // Every result of a cell must be in its plane at the swap, and none may
  // arrive after the wait, when it would land in the next cell's plane.
  logic [9:0] written;

  always_ff @(posedge clk) begin
    if (rst || swap) begin
      written <= 10'd0;
    end else if (drain) begin
      written <= written + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(cell_end && tail_pending));
      assert (!(tail_pending && tail_wait == 5'd0 && |result_valid));
      assert (!(swap && written != {1'b0, peak_rate_count, 4'd0}));
    end
  end

endmodule
