// Register file, rate table and counters on clk_core.
module tdp_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  // accesses from the AXI4-Lite slave
  input  logic        write_req,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strb,
  output logic        write_ack,
  output logic        write_error,
  input  logic        read_req,
  input  logic [9:0]  read_addr,
  output logic        read_ack,
  output logic        read_error,
  output logic [31:0] read_data,
  // engine
  input  logic        engine_active,
  output logic        busy,
  output logic        run,
  output logic [4:0]  rate_count,
  output logic [31:0] zoom_start,
  output logic [31:0] zoom_step,
  output logic [18:0] cfar,           // {SCALE, RANK, GUARD, NREF}
  output logic [7:0]  pmr,
  input  logic        table_read,
  input  logic [4:0]  table_index,
  output logic [31:0] table_data,
  // events
  input  logic        cell_done,
  input  logic [15:0] cell_cycles,
  input  logic        window_complete,
  input  logic        beat_sent
);

  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CTRL         = 10'h001;
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] RATE_COUNT   = 10'h003;
  localparam logic [9:0] ZOOM_START   = 10'h004;
  localparam logic [9:0] ZOOM_STEP    = 10'h005;
  localparam logic [9:0] CFAR         = 10'h006;
  localparam logic [9:0] PMR          = 10'h007;
  localparam logic [9:0] CELL_CYCLES  = 10'h008;
  localparam logic [9:0] CELL_COUNT   = 10'h009;
  localparam logic [9:0] WINDOW_COUNT = 10'h00A;
  localparam logic [9:0] DETECT_COUNT = 10'h00B;

  // ACCESS EXECUTION
  // An acknowledge rises at the edge that carries out its access and falls
  // only after the request has fallen, so each request is carried out once.
  // In reset the handshake still runs and answers SLVERR with no effect.
  // A write goes first when both are pending, so a read accepted with it
  // returns the register after the write. A read waits while the search
  // fetches from the rate table.
  logic write_exec;
  logic read_exec;

  assign write_exec = write_req & ~write_ack;
  assign read_exec  = read_req & ~read_ack & ~write_exec & ~table_read;

  always_ff @(posedge clk) begin
    if (write_exec) begin
      write_ack <= 1'b1;
    end else if (!write_req) begin
      write_ack <= 1'b0;
    end
    if (read_exec) begin
      read_ack <= 1'b1;
    end else if (!read_req) begin
      read_ack <= 1'b0;
    end
  end

  // WRITE DECODE
  logic [31:0] strobe_mask;
  logic        table_write_hit;
  logic        table_read_hit;
  logic [4:0]  nref_merged;
  logic [1:0]  guard_merged;
  logic [4:0]  rank_merged;
  logic [7:0]  scale_merged;
  logic [4:0]  rate_merged;
  logic        cfar_ok;
  logic        rate_ok;
  logic        write_ok;
  logic        write_effect;

  assign strobe_mask     = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign table_write_hit = (write_addr[9:5] == 5'b00010) & (write_addr[4:3] != 2'b11);
  assign table_read_hit  = (read_addr[9:5] == 5'b00010) & (read_addr[4:3] != 2'b11);

  assign nref_merged  = {1'b0, write_strb[0] ? write_data[3:0] : cfar[3:0]};
  assign guard_merged = write_strb[0] ? write_data[5:4] : cfar[5:4];
  assign rank_merged  = write_strb[1] ? write_data[12:8] : cfar[10:6];
  assign scale_merged = write_strb[2] ? write_data[23:16] : cfar[18:11];
  assign rate_merged  = write_strb[0] ? write_data[4:0] : rate_count;

  assign cfar_ok = (nref_merged >= 5'd1) & (nref_merged <= 5'd8) & (rank_merged >= 5'd1) & (rank_merged <= {nref_merged[3:0], 1'b0});
  assign rate_ok = (rate_merged >= 5'd1) & (rate_merged <= 5'd24);

  always_comb begin
    case (write_addr)
      CTRL:       write_ok = 1'b1;
      RATE_COUNT: write_ok = rate_ok;
      ZOOM_START: write_ok = ~busy;
      ZOOM_STEP:  write_ok = ~busy;
      CFAR:       write_ok = cfar_ok;
      PMR:        write_ok = 1'b1;
      default:    write_ok = table_write_hit & ~busy;
    endcase
  end

  assign write_effect = write_exec & write_ok & ~rst;

  always_ff @(posedge clk) begin
    if (write_exec) begin
      write_error <= ~write_ok | rst;
    end
  end

  // CONTROL AND SETTINGS
  logic clear_stats;

  assign clear_stats = write_effect & (write_addr == CTRL) & write_strb[0] & write_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      run        <= 1'b0;
      rate_count <= 5'd24;
      zoom_start <= 32'h00007FFF;
      zoom_step  <= 32'h0C8C7F61;
      cfar       <= {8'h30, 5'd12, 2'd2, 4'd8};
      pmr        <= 8'h40;
    end else if (write_effect) begin
      case (write_addr)
        CTRL: begin
          if (write_strb[0]) begin
            run <= write_data[0];
          end
        end
        RATE_COUNT: begin
          rate_count <= rate_merged;
        end
        ZOOM_START: begin
          zoom_start <= (write_data & strobe_mask) | (zoom_start & ~strobe_mask);
        end
        ZOOM_STEP: begin
          zoom_step <= (write_data & strobe_mask) | (zoom_step & ~strobe_mask);
        end
        CFAR: begin
          cfar <= {scale_merged, rank_merged, guard_merged, nref_merged[3:0]};
        end
        PMR: begin
          if (write_strb[0]) begin
            pmr <= write_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = run | engine_active;

  // RATE TABLE
  // Each byte of each entry has its own clock gate, opened by its write or
  // by the reset, in place of a hold multiplexer on every flop.
  logic [31:0] table_entry [24];
  logic [31:0] table_load;

  assign table_load = rst ? 32'h00007FFF : write_data;

  for (genvar r = 0; r < 24; r++) begin : g_entry
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic       byte_write;

      assign byte_write = rst | (write_effect & table_write_hit & (write_addr[4:0] == 5'(r)) & write_strb[b]);

      tdp_clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_write),
        .test_en   (test_en),
        .gated_clk (byte_clk)
      );

      logic [7:0] value;

      always_ff @(posedge byte_clk) begin
        value <= table_load[b*8 +: 8];
      end

      assign table_entry[r][b*8 +: 8] = value;
    end
  end

  // One read port, shared by the search and by register reads.
  logic [4:0] table_select;

  assign table_select = table_read ? table_index : read_addr[4:0];
  assign table_data   = (table_select < 5'd24) ? table_entry[table_select] : 32'd0;

  // COUNTERS
  // A clear in the same cycle as an increment wins.
  logic [15:0] cell_cycles_reg;
  logic [31:0] cell_count;
  logic [15:0] window_count;
  logic [15:0] detect_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_cycles_reg <= 16'd0;
    end else if (cell_done) begin
      cell_cycles_reg <= cell_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_stats) begin
      cell_count   <= 32'd0;
      window_count <= 16'd0;
      detect_count <= 16'd0;
    end else begin
      if (cell_done) begin
        cell_count <= cell_count + 32'd1;
      end
      if (window_complete) begin
        window_count <= window_count + 16'd1;
      end
      if (beat_sent) begin
        detect_count <= detect_count + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_ok;

  always_comb begin
    read_ok = 1'b1;
    case (read_addr)
      ID:           read_value = {28'h5444500, 4'(LANES)};
      CTRL:         read_value = {31'd0, run};
      STATUS:       read_value = {30'd0, ~run & busy, busy};
      RATE_COUNT:   read_value = {27'd0, rate_count};
      ZOOM_START:   read_value = zoom_start;
      ZOOM_STEP:    read_value = zoom_step;
      CFAR:         read_value = {8'd0, cfar[18:11], 3'd0, cfar[10:6], 2'd0, cfar[5:4], cfar[3:0]};
      PMR:          read_value = {24'd0, pmr};
      CELL_CYCLES:  read_value = {16'd0, cell_cycles_reg};
      CELL_COUNT:   read_value = cell_count;
      WINDOW_COUNT: read_value = {16'd0, window_count};
      DETECT_COUNT: read_value = {16'd0, detect_count};
      default: begin
        read_ok    = table_read_hit;
        read_value = table_read_hit ? table_data : 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_exec) begin
      read_error <= ~read_ok | rst;
      read_data  <= (read_ok && !rst) ? read_value : 32'd0;
    end
  end

endmodule
