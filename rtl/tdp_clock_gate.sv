// Clock gate around the kit's latch-based integrated gating cell.
module tdp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gated_clk)
  );

endmodule
