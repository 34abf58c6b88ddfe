// Kernel phasor recursion of one lane, four bins interleaved.
module tdp_phasor_gen (
  input  logic        clk,
  input  logic        test_en,
  input  logic        advance,   // kernel cycle of an active lane
  input  logic        first,     // pulse 0 of the issued bin
  input  logic [31:0] seed,
  input  logic [31:0] rate_d,
  output logic [31:0] w_current  // w[n] of the issued bin
);

  localparam logic [31:0] UnitPhasor = 32'h0000_7fff;

  logic gated_clk;
  logic [31:0] c_current;
  logic [31:0] w_state;
  logic [31:0] c_state;
  logic signed [15:0] w_next_re;
  logic signed [15:0] w_next_im;
  logic signed [15:0] c_next_re;
  logic signed [15:0] c_next_im;

  // RECURSION CLOCK
  tdp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // SEED SELECT
  assign w_current = first ? UnitPhasor : w_state;
  assign c_current = first ? seed : c_state;

  // MULTIPLIES
  tdp_cmul #(
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_w_mul (
    .clk    (gated_clk),
    .enable (1'b1),
    .a      (w_current),
    .b      (c_current),
    .y_re   (w_next_re),
    .y_im   (w_next_im)
  );

  tdp_cmul #(
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_c_mul (
    .clk    (gated_clk),
    .enable (1'b1),
    .a      (c_current),
    .b      (rate_d),
    .y_re   (c_next_re),
    .y_im   (c_next_im)
  );

  // STATE
  // The three multiply stages and this register form the loop, so the four
  // bins of a group occupy its four ranks and each comes round once every four
  // advances. A stall stops the gated clock and the loop with it.
  always_ff @(posedge gated_clk) begin
    w_state <= {w_next_im, w_next_re};
    c_state <= {c_next_im, c_next_re};
  end

endmodule
