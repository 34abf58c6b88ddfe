// Chirp-z lane: kernel recursion, correlation and magnitude for one rate.
module tdp_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        step,
  input  logic        lane_on,
  input  logic [4:0]  rate,
  input  logic [1:0]  group,
  input  logic [5:0]  pulse,
  input  logic        first,         // pulse == 0
  input  logic [1:0]  slot,
  input  logic [31:0] rate_d,
  input  logic [31:0] seed,
  input  logic [31:0] sample,
  output logic        result_valid,  // 7 cycles after the issue of pulse 63
  output logic [8:0]  result_addr,
  output logic [15:0] result_mag
);

  logic issue;
  logic [31:0] w_current;
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;

  logic [2:0] term_valid;       // one per multiply stage
  logic [2:0] term_first;
  logic [2:0] term_last;
  logic [2:0][8:0] term_addr;

  logic acc_clk;
  logic [3:0][47:0] acc;        // {im, re} per bin, head at 0
  logic signed [23:0] head_re;
  logic signed [23:0] head_im;
  logic final_valid;
  logic [8:0] final_addr;

  assign issue = step & lane_on;

  // PHASOR RECURSION
  tdp_phasor_gen u_phasor_gen (
    .clk       (clk),
    .test_en   (test_en),
    .advance   (issue),
    .first     (first),
    .seed      (seed),
    .rate_d    (rate_d),
    .w_current (w_current)
  );

  // CORRELATION TERM
  // From here on everything runs on the free clock with valid bits, which
  // keeps the result latency fixed when the search stalls after pulse 63.
  tdp_cmul #(
    .OUT_WIDTH (18),
    .SATURATE  (0)
  ) u_term_mul (
    .clk    (clk),
    .enable (1'b1),
    .a      (sample),
    .b      (w_current),
    .y_re   (term_re),
    .y_im   (term_im)
  );

  // TERM TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    term_first <= {term_first[1:0], first};
    term_last <= {term_last[1:0], pulse == 6'd63};
    term_addr <= {term_addr[1:0], rate, group, slot};
  end

  // ACCUMULATORS
  // The four sums rotate one place per term, so the head always belongs to the
  // bin whose term arrives. This relies on the bins of a group being issued in
  // strict turn, and needs no bin index or read mux.
  tdp_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (term_valid[2]),
    .test_en   (test_en),
    .gated_clk (acc_clk)
  );

  assign head_re = term_first[2] ? '0 : acc[0][23:0];
  assign head_im = term_first[2] ? '0 : acc[0][47:24];

  always_ff @(posedge acc_clk) begin
    acc[2:0] <= acc[3:1];
    acc[3] <= {head_im + 24'(term_im), head_re + 24'(term_re)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= term_valid[2] & term_last[2];
    end
  end

  always_ff @(posedge clk) begin
    final_addr <= term_addr[2];
  end

  // MAGNITUDE
  tdp_magnitude #(
    .TAG_WIDTH (9)
  ) u_magnitude (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (final_valid),
    .in_tag    (final_addr),
    .acc_re    (acc[3][23:0]),
    .acc_im    (acc[3][47:24]),
    .out_valid (result_valid),
    .out_tag   (result_addr),
    .magnitude (result_mag)
  );

endmodule
