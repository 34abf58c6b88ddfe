// Magnitude estimate of an accumulated correlation, three stages.
module tdp_magnitude #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [23:0]   acc_re,
  input  logic signed [23:0]   acc_im,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          magnitude
);

  logic [23:0] re_abs;
  logic [23:0] im_abs;
  logic [23:0] high;
  logic [23:0] low;
  logic [24:0] estimate;
  logic [1:0] valid;
  logic [1:0][TAG_WIDTH-1:0] tag;

  // STAGE 1: ABSOLUTE VALUES
  always_ff @(posedge clk) begin
    re_abs <= acc_re[23] ? 24'(-acc_re) : acc_re;
    im_abs <= acc_im[23] ? 24'(-acc_im) : acc_im;
  end

  // STAGE 2: ORDER
  always_ff @(posedge clk) begin
    high <= (re_abs >= im_abs) ? re_abs : im_abs;
    low <= (re_abs >= im_abs) ? im_abs : re_abs;
  end

  // STAGE 3: ESTIMATE AND CLAMP
  assign estimate = 25'(high) + 25'(low >> 2) + 25'(low >> 3);

  always_ff @(posedge clk) begin
    magnitude <= (estimate[24:21] != '0) ? 16'hffff : estimate[20:5];
  end

  // VALID AND TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[0], in_valid};
      out_valid <= valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[0], in_tag};
    out_tag <= tag[1];
  end

endmodule
