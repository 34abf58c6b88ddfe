// Per-cell peak, mean and neighbour ratios, written as one detector word.
module tdp_peak (
  input  logic        clk,
  input  logic        rst,
  // cell from the plane store
  input  logic        start,
  input  logic [5:0]  start_cell,
  input  logic        start_last,
  input  logic [4:0]  start_rate_count,
  input  logic [18:0] start_cfar,
  input  logic [7:0]  start_pmr,
  input  logic        start_parity,
  output logic        idle,
  // plane read
  output logic        read,
  output logic [8:0]  read_addr,
  input  logic [15:0] read_data,      // three cycles after read
  // detector write
  input  logic        write_grant,
  output logic        write,
  output logic [5:0]  write_addr,
  output logic [63:0] write_data,
  // window end to the detection
  output logic        window_end,
  output logic [18:0] window_cfar,
  output logic [7:0]  window_pmr,
  output logic        window_parity
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    MEAN,
    NEIGHBOUR,
    FETCH,
    DIVIDE,
    WRITE
  } state_t;

  state_t state;

  // CELL SETTINGS
  logic [5:0] cell_index;
  logic       last;
  logic [4:0] rate_last;

  always_ff @(posedge clk) begin
    if (start) begin
      cell_index    <= start_cell;
      last          <= start_last;
      rate_last     <= start_rate_count - 5'd1;
      window_cfar   <= start_cfar;
      window_pmr    <= start_pmr;
      window_parity <= start_parity;
    end
  end

  // READ PIPELINE
  logic [2:0] in_flight;
  logic       arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= {in_flight[1:0], read};
    end
  end

  assign arrived = in_flight[2];

  // NEIGHBOURS
  // Index 0 to 3: bin - 1, bin + 1, rate - 1, rate + 1. A neighbour outside
  // the plane, or any neighbour of a zero peak, gives a ratio of 0.
  logic [15:0] peak;
  logic [8:0]  peak_addr;
  logic [1:0]  neighbour;
  logic        in_plane;
  logic [8:0]  neighbour_addr;

  always_comb begin
    case (neighbour)
      2'd0: begin
        in_plane         = peak_addr[3:0] != 4'd0;
        neighbour_addr = peak_addr - 9'd1;
      end
      2'd1: begin
        in_plane         = peak_addr[3:0] != 4'd15;
        neighbour_addr = peak_addr + 9'd1;
      end
      2'd2: begin
        in_plane         = peak_addr[8:4] != 5'd0;
        neighbour_addr = peak_addr - 9'd16;
      end
      default: begin
        in_plane         = peak_addr[8:4] != rate_last;
        neighbour_addr = peak_addr + 9'd16;
      end
    endcase
  end

  // DIVIDER
  // Restoring division, one quotient bit a cycle, of the upper 21 bits of
  // work. The quotient bits enter at the bottom. The mean divides the sum
  // without its 4 low bits by R, and a ratio divides 16 v by the peak.
  logic [24:0] work;          // sum, then dividend and quotient
  logic [15:0] remainder;
  logic [16:0] partial;
  logic [15:0] divisor;
  logic        fits;
  logic [4:0]  steps;

  assign divisor = (state == MEAN) ? {11'd0, rate_last + 5'd1} : peak;
  assign partial = {remainder, work[24]};
  assign fits    = partial >= {1'b0, divisor};

  // SEQUENCE
  logic [8:0]  scan_addr;
  logic [8:0]  scan_recv;
  logic        scan_issued;
  logic [15:0] mean;
  logic [3:0]  ratio [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (arrived && scan_recv == {rate_last, 4'hF}) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          if (steps == 5'd20) begin
            state <= NEIGHBOUR;
          end
        end
        NEIGHBOUR: begin
          if (in_plane && peak != 16'd0) begin
            state <= FETCH;
          end else if (neighbour == 2'd3) begin
            state <= WRITE;
          end
        end
        FETCH: begin
          if (arrived) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (steps == 5'd20 && neighbour == 2'd3) begin
            state <= WRITE;
          end else if (steps == 5'd20) begin
            state <= NEIGHBOUR;
          end
        end
        default: begin
          if (write_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        scan_addr   <= 9'd0;
        scan_recv   <= 9'd0;
        scan_issued <= 1'b0;
        peak        <= 16'd0;
        peak_addr   <= 9'd0;
        work        <= 25'd0;
        neighbour   <= 2'd0;
      end
      SCAN: begin
        if (!scan_issued) begin
          scan_addr <= scan_addr + 9'd1;
          if (scan_addr == {rate_last, 4'hF}) begin
            scan_issued <= 1'b1;
          end
        end
        if (arrived) begin
          scan_recv <= scan_recv + 9'd1;
          work      <= work + 25'(read_data);
          if (read_data > peak) begin
            peak      <= read_data;
            peak_addr <= scan_recv;
          end
          if (scan_recv == {rate_last, 4'hF}) begin
            remainder <= 16'd0;
            steps     <= 5'd0;
          end
        end
      end
      MEAN, DIVIDE: begin
        remainder <= fits ? 16'(partial - {1'b0, divisor}) : partial[15:0];
        work      <= {work[23:0], fits};
        steps     <= steps + 5'd1;
        if (steps == 5'd20) begin
          if (state == MEAN) begin
            mean <= {work[14:0], fits};
          end else begin
            ratio[neighbour] <= work[3] ? 4'd15 : {work[2:0], fits};
            neighbour        <= neighbour + 2'd1;
          end
        end
      end
      NEIGHBOUR: begin
        if (!(in_plane && peak != 16'd0)) begin
          ratio[neighbour] <= 4'd0;
          neighbour        <= neighbour + 2'd1;
        end
      end
      FETCH: begin
        if (arrived) begin
          work      <= {1'b0, read_data, 8'd0};
          remainder <= 16'd0;
          steps     <= 5'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // PLANE READS
  assign read      = ((state == SCAN) & ~scan_issued) | (state == NEIGHBOUR & in_plane & (peak != 16'd0));
  assign read_addr = (state == SCAN) ? scan_addr : neighbour_addr;

  // DETECTOR WORD
  assign write      = (state == WRITE) & write_grant;
  assign write_addr = cell_index;
  assign write_data = {7'd0, ratio[3], ratio[2], ratio[1], ratio[0], peak_addr[3:0], peak_addr[8:4], mean, peak};
  assign window_end = write & last;
  assign idle       = state == IDLE;

endmodule
