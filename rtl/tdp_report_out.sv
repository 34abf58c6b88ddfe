// Registered report-stream output with a skid buffer.
module tdp_report_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pin_n,      // rst_core_n straight from its pin
  // from the detection
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        empty,
  output logic        sent,           // a beat transferred at the last edge
  // report stream
  output logic        r_valid,
  output logic [63:0] r_data,
  input  logic        r_ready
);

  // SKID BUFFER
  // in_ready is a register, so one beat can arrive after the output stalls.
  // The skid register takes it.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        take;
  logic        accept;

  assign accept   = in_valid & in_ready;
  assign in_ready = ~skid_valid;

  // r_ready loads the output register directly, as in a register slice.
  assign take = r_ready | ~r_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= r_valid;
    end
  end

  // The skid register follows the input while it is empty, so that r_ready
  // does not reach its 64 enables.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // OUTPUT REGISTER
  // r_valid is cleared by the reset pin itself, so that it is low from the
  // first edge that samples the reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || rst) begin
      r_valid <= 1'b0;
    end else if (take) begin
      r_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      r_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= r_valid & r_ready;
    end
  end

  assign empty = ~r_valid & ~skid_valid;

endmodule
