// Window-end detection with the ordered-statistic threshold and the peak-to-mean test.
module tdp_threshold (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  // window from the peak search
  input  logic        start,
  input  logic [18:0] start_cfar,     // {SCALE, RANK, GUARD, NREF}
  input  logic [7:0]  start_pmr,
  input  logic        start_parity,
  output logic        busy,
  // detector read
  output logic        read,
  output logic [5:0]  read_addr,
  input  logic [63:0] read_data,      // three cycles after read
  // reports
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        out_empty,
  output logic        window_complete
);

  typedef enum logic [3:0] {
    IDLE,
    FILL,
    LOAD,
    WORD,
    RANK,
    SCALE,
    PRODUCT,
    DECIDE,
    REPORT,
    FINISH
  } state_t;

  state_t state;

  // WINDOW SETTINGS
  logic [3:0] nref;
  logic [1:0] guard;
  logic [4:0] rank;
  logic [7:0] scale;
  logic [7:0] pmr;
  logic       parity;

  always_ff @(posedge clk) begin
    if (start) begin
      nref   <= start_cfar[3:0];
      guard  <= start_cfar[5:4];
      rank   <= start_cfar[10:6];
      scale  <= start_cfar[18:11];
      pmr    <= start_pmr;
      parity <= start_parity;
    end
  end

  // REFERENCE WINDOW
  // window[k] holds the peak of position c - 11 + k for the cell c under
  // test, and in_range[k] is clear for a position outside 0 to 63, which then
  // counts as 65535.
  logic [15:0] window [23];
  logic [22:0] in_range;
  logic [22:0] reference;     // window entries that are reference cells
  logic [4:0]  low_first;
  logic [4:0]  low_last;
  logic [4:0]  high_first;
  logic [4:0]  high_last;

  assign low_first  = 5'd11 - 5'(guard) - 5'(nref);
  assign low_last   = 5'd10 - 5'(guard);
  assign high_first = 5'd12 + 5'(guard);
  assign high_last  = 5'd11 + 5'(guard) + 5'(nref);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 23; k++) begin
      reference[k] <= (5'(k) >= low_first && 5'(k) <= low_last) || (5'(k) >= high_first && 5'(k) <= high_last);
    end
  end

  // READ PIPELINE
  logic [2:0] in_flight;
  logic [2:0] is_word;
  logic       shift_in;
  logic       word_in;
  logic [6:0] position;       // next position to shift in
  logic [5:0] cell_index;
  logic       shift_empty;

  // word_in has its own register because it selects the multiplier inputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
      is_word   <= 3'd0;
      word_in   <= 1'b0;
    end else begin
      in_flight <= {in_flight[1:0], read};
      is_word   <= {is_word[1:0], state == WORD};
      word_in   <= in_flight[1] & is_word[1];
    end
  end

  assign shift_in    = in_flight[2] & ~is_word[2];
  assign shift_empty = (state == LOAD) & position[6];

  // The 368 window flops share one enable, so they run on a gated clock.
  logic shift;
  logic window_clk;

  assign shift = shift_in | shift_empty;

  tdp_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .test_en   (test_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 22; k++) begin
      window[k] <= window[k + 1];
    end
    window[22] <= read_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      in_range <= 23'd0;
    end else if (shift) begin
      in_range <= {shift_in, in_range[22:1]};
    end
  end

  // RANK
  // X is the largest reference value that has fewer than RANK values below
  // it, which is the RANK-th smallest. Candidates go through three stages:
  // select, compare against every reference, count and keep the largest.
  logic [4:0]  candidate;
  logic        ranking;
  logic        select_valid;
  logic [15:0] select_value;
  logic        compare_valid;
  logic [15:0] compare_value;
  logic [22:0] below;
  logic [4:0]  below_count;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    select_value  <= in_range[candidate] ? window[candidate] : 16'hFFFF;
    compare_value <= select_value;
    for (int k = 0; k < 23; k++) begin
      below[k] <= reference[k] & in_range[k] & (window[k] < select_value);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      select_valid  <= ranking;
      compare_valid <= select_valid;
    end
  end

  always_comb begin
    below_count = 5'd0;
    for (int k = 0; k < 23; k++) begin
      below_count = below_count + 5'(below[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      threshold <= 16'd0;
    end else if (compare_valid && below_count < rank && compare_value > threshold) begin
      threshold <= compare_value;
    end
  end

  // TESTS
  // One multiplier with registered operands serves both products: PMR x mean
  // from the cycle the word arrives, SCALE x X from SCALE. A product is ready
  // two cycles after its operands are chosen.
  logic [15:0] peak;
  logic [15:0] mean;
  logic [7:0]  factor;
  logic [15:0] operand;
  logic [23:0] product;
  logic [1:0]  product_mean;
  logic        exceeds;
  logic        mean_pass;

  assign peak    = window[11];
  assign mean    = read_data[31:16];
  assign exceeds = {4'd0, peak, 4'd0} > product;

  always_ff @(posedge clk) begin
    factor       <= word_in ? pmr : scale;
    operand      <= word_in ? mean : threshold;
    product      <= factor * operand;
    product_mean <= {product_mean[0], word_in};
    if (product_mean[1]) begin
      mean_pass <= exceeds;
    end
  end

  // SEQUENCE
  // Ranking starts once the last shift of the cell lands in the window,
  // while the word of the cell may still be on its way.
  logic ranked;
  logic shift_done;

  assign shift_done = (in_flight[1:0] & ~is_word[1:0]) == 2'd0;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      ranked <= 1'b0;
    end else if (ranking) begin
      ranked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      ranking         <= 1'b0;
      window_complete <= 1'b0;
    end else begin
      window_complete <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (position == 7'd10) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WORD;
        end
        WORD: begin
          state <= RANK;
        end
        RANK: begin
          if (ranking && candidate == high_last) begin
            ranking <= 1'b0;
          end else if (!ranked && shift_done) begin
            ranking <= 1'b1;
          end
          if (ranked && !ranking && !select_valid && compare_valid) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (mean_pass && exceeds) begin
            state <= REPORT;
          end else if (cell_index == 6'd63) begin
            state <= FINISH;
          end else begin
            state <= LOAD;
          end
        end
        REPORT: begin
          if (out_ready && cell_index == 6'd63) begin
            state <= FINISH;
          end else if (out_ready) begin
            state <= LOAD;
          end
        end
        default: begin
          if (out_empty) begin
            state           <= IDLE;
            window_complete <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        position <= 7'd0;
        cell_index <= 6'd0;
      end
      FILL, LOAD: begin
        position <= position + 7'd1;
      end
      DECIDE: begin
        if (!(mean_pass && exceeds)) begin
          cell_index <= cell_index + 6'd1;
        end
      end
      REPORT: begin
        if (out_ready) begin
          cell_index <= cell_index + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == WORD) begin
      candidate <= low_first;
    end else if (ranking) begin
      candidate <= (candidate == low_last) ? high_first : candidate + 5'd1;
    end
  end

  // DETECTOR READS
  assign read      = (state == FILL) | ((state == LOAD) & ~position[6]) | (state == WORD);
  assign read_addr = (state == WORD) ? cell_index : position[5:0];

  // REPORT BEAT
  assign out_valid = state == REPORT;
  assign out_data  = {parity, cell_index, read_data[56:0]};
  assign busy      = state != IDLE;

endmodule
