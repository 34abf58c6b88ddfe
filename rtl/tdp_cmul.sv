// Three-stage complex multiply with half-up rounding and optional saturation.
module tdp_cmul #(
  parameter int OUT_WIDTH = 16,
  parameter bit SATURATE = 1
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic [31:0]                 a,
  input  logic [31:0]                 b,
  output logic signed [OUT_WIDTH-1:0] y_re,
  output logic signed [OUT_WIDTH-1:0] y_im
);

  // The two products of each part are written out as radix-4 Booth rows in one
  // carry-save tree instead of using '*'. Synthesis maps '*' with a carry chain
  // inside, which does not fit the first stage behind the lane's seed select.
  // Sums are modulo 2**33, which holds every p + 2**14 exactly.

  typedef logic [32:0] row_t;
  typedef logic [16:0][32:0] row_set_t;
  typedef logic [1:0][32:0] save_t;

  // Rows are kept as {~s, p[15:0]}, which adds 2**(16+2i) for each of the
  // 16 rows. This constant takes all of them off again: -2 * 0x5555_0000.
  localparam row_t SignBias = 33'h1_5556_0000;

  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;

  save_t re_save;
  save_t im_save;
  row_t re_sum;
  row_t im_sum;
  logic signed [17:0] re_round;
  logic signed [17:0] im_round;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];

  // BOOTH ROWS
  // A negative digit inverts its row. The +1 that completes the negation goes
  // into bit 2i of the next row, which is free, and for the last row into the
  // constant row together with the rounding half.
  function automatic row_set_t product_rows(
    input logic [15:0] multiplicand_0,
    input logic [15:0] multiplier_0,
    input logic [15:0] multiplicand_1,
    input logic [15:0] multiplier_1,
    input logic        negate_1
  );
    row_set_t rows;
    logic [16:0] multiplicand;
    logic [16:0] recoded;
    logic [16:0] magnitude;
    logic [2:0] triple;
    logic flip;
    logic [1:0] last_flip;
    logic [1:0] tail;

    rows = '0;
    for (int p = 0; p < 2; p++) begin
      multiplicand = (p == 0) ? {multiplicand_0[15], multiplicand_0} : {multiplicand_1[15], multiplicand_1};
      recoded = (p == 0) ? {multiplier_0, 1'b0} : {multiplier_1, 1'b0};
      for (int i = 0; i < 8; i++) begin
        triple = recoded[2*i +: 3];
        flip = triple[2] ^ ((p == 1) & negate_1);
        case (triple)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = multiplicand;
          3'b011, 3'b100: magnitude = {multiplicand[15:0], 1'b0};
          default: magnitude = '0;
        endcase
        magnitude = magnitude ^ {17{flip}};
        rows[8*p + i][2*i +: 17] = {~magnitude[16], magnitude[15:0]};
        if (i < 7) begin
          rows[8*p + i + 1][2*i] = flip;
        end else begin
          last_flip[p] = flip;
        end
      end
    end

    tail = 2'd1 + 2'(last_flip[0]) + 2'(last_flip[1]);
    rows[16] = SignBias | (row_t'(tail) << 14);
    return rows;
  endfunction

  // CARRY-SAVE TREE
  function automatic save_t compress(input row_t x, input row_t y, input row_t z);
    save_t result;
    row_t half;
    half = x ^ y;
    result[0] = half ^ z;
    result[1] = ((x & y) | (half & z)) << 1;
    return result;
  endfunction

  // 17, 12, 8, 6, 4, 3, 2 rows
  function automatic save_t reduce(input row_set_t rows);
    logic [11:0][32:0] level_1;
    logic [7:0][32:0] level_2;
    logic [5:0][32:0] level_3;
    logic [3:0][32:0] level_4;
    logic [2:0][32:0] level_5;

    for (int k = 0; k < 5; k++) begin
      level_1[2*k +: 2] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level_1[11:10] = rows[16:15];

    for (int k = 0; k < 4; k++) begin
      level_2[2*k +: 2] = compress(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      level_3[2*k +: 2] = compress(level_2[3*k], level_2[3*k+1], level_2[3*k+2]);
    end
    level_3[5:4] = level_2[7:6];

    for (int k = 0; k < 2; k++) begin
      level_4[2*k +: 2] = compress(level_3[3*k], level_3[3*k+1], level_3[3*k+2]);
    end

    level_5[1:0] = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    return compress(level_5[0], level_5[1], level_5[2]);
  endfunction

  // OUTPUT LIMIT
  function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [17:0] value);
    if (SATURATE && value > 18'sd32767) begin
      return OUT_WIDTH'(16'sh7fff);
    end
    if (SATURATE && value < -18'sd32768) begin
      return OUT_WIDTH'(-17'sd32768);
    end
    return OUT_WIDTH'(value);
  endfunction

  // STAGE 1: CARRY-SAVE PRODUCTS
  always_ff @(posedge clk) begin
    if (enable) begin
      re_save <= reduce(product_rows(a_re, b_re, a_im, b_im, 1'b1));
      im_save <= reduce(product_rows(a_re, b_im, a_im, b_re, 1'b0));
    end
  end

  // STAGE 2: CARRY PROPAGATE AND ROUND
  assign re_sum = re_save[0] + re_save[1];
  assign im_sum = im_save[0] + im_save[1];

  always_ff @(posedge clk) begin
    if (enable) begin
      re_round <= re_sum[32:15];
      im_round <= im_sum[32:15];
    end
  end

  // STAGE 3: SATURATE
  always_ff @(posedge clk) begin
    if (enable) begin
      y_re <= limit(re_round);
      y_im <= limit(im_round);
    end
  end

endmodule
