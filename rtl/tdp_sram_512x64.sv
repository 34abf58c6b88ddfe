// Pulse-buffer bank, one 512x64 kit SRAM with its pin registers.
module tdp_sram_512x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [31:0] data_in,     // one sample, driven to both word halves
  input  logic [1:0]  write_half,  // bit 0 enables bits 31:0, bit 1 bits 63:32
  output logic [63:0] data_out
);

  // PIN REGISTERS
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  addr_q;
  logic [31:0] data_q;
  logic [1:0]  half_q;
  logic [63:0] dout;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= write | read;
      write_q  <= write;
      read_q   <= read;
    end
  end

  // The address loads only on an access of this bank, and the write data and
  // byte mask only on a write. Banks of a half take the same address and two
  // of them the same sample. With free-running registers synthesis shares one
  // copy between banks in different channels, whose wires then cross the
  // macros.
  logic access_clk;
  logic write_clk;

  tdp_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (write | read),
    .test_en   (test_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    addr_q <= addr;
  end

  tdp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_q <= data_in;
    half_q <= write_half;
  end

  // Read data leaves the macro late in the cycle, so it goes into a flop
  // with nothing in front of it.
  always_ff @(posedge clk) begin
    data_out <= dout;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q & ~test_en),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       ({data_q, data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({{32{half_q[1]}}, {32{half_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
