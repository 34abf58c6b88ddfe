// Four-state reset test of the tdp_top netlist from an all-unknown start.
`timescale 1ns/10ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;  // 120 MHz

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  wire  [7:0]  scan_out;
  wire         s_ready;
  wire         r_valid;
  wire  [63:0] r_data;
  wire         cfg_awready;
  wire         cfg_wready;
  wire  [1:0]  cfg_bresp;
  wire         cfg_bvalid;
  wire         cfg_arready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_rvalid;

  // FUNCTIONAL MODE
  // Every input other than the clocks and resets is held at 0.
  tdp_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .s_valid     (1'b0),
    .s_data      (64'd0),
    .s_ready     (s_ready),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .r_ready     (1'b0),
    .cfg_awaddr  (12'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_araddr  (12'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // clk_cfg is clk_core divided by two. Its edges fall in the same time step as a rising clk_core edge,
  // which is how the constraints time the paths between the two clocks.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  // RESETS
  // Each reset is low from time 0 for the given number of rising edges of its clock, and rises at the next
  // falling edge of clk_core. A count of 0 leaves the reset high throughout.
  int  core_reset_cycles;
  int  cfg_reset_cycles;
  int  check_cycles;
  bit  core_released = 1'b0;
  bit  cfg_released = 1'b0;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles) ||
        !$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles) ||
        !$value$plusargs("check_cycles=%d", check_cycles)) begin
      $display("RESET X FAIL: +core_reset_cycles, +cfg_reset_cycles and +check_cycles are needed");
      $finish;
    end
    rst_core_n = core_reset_cycles == 0;
    rst_cfg_n = cfg_reset_cycles == 0;
    $display("rst_core_n low for %0d clk_core cycles, rst_cfg_n low for %0d clk_cfg cycles", core_reset_cycles,
             cfg_reset_cycles);
  end

  initial begin
    #1;
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1;
    repeat (cfg_reset_cycles) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
  end

  // CHECK
  // From the release of the later reset, every control output is sampled before each rising clk_core edge.
  localparam int CONTROLS = 10;
  localparam int FIRST_ZERO = 7;        // this and the later controls must read 0
  string control_name [CONTROLS] = '{"s_ready", "r_valid", "cfg_awready", "cfg_wready", "cfg_bvalid",
                                     "cfg_arready", "cfg_rvalid", "cfg_bresp[0]", "cfg_rresp[0]",
                                     "scan_out[7:0]"};
  int    bad_count [CONTROLS];
  int    first_bad [CONTROLS];

  function automatic logic [7:0] control_value(input int index);
    case (index)
      0: return {7'd0, s_ready};
      1: return {7'd0, r_valid};
      2: return {7'd0, cfg_awready};
      3: return {7'd0, cfg_wready};
      4: return {7'd0, cfg_bvalid};
      5: return {7'd0, cfg_arready};
      6: return {7'd0, cfg_rvalid};
      7: return {7'd0, cfg_bresp[0]};
      8: return {7'd0, cfg_rresp[0]};
      default: return scan_out;
    endcase
  endfunction

  function automatic string shown(input int index);
    logic [7:0] value;
    value = control_value(index);
    if (index == CONTROLS - 1) begin
      return $sformatf("%b", value);
    end
    return $sformatf("%b", value[0]);
  endfunction

  initial begin
    int failed;
    logic [7:0] value;
    wait (core_released && cfg_released);
    for (int index = 0; index < CONTROLS; index++) begin
      bad_count[index] = 0;
      first_bad[index] = -1;
    end

    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(posedge clk_core);
      #(CORE_PERIOD - 0.1);
      for (int index = 0; index < CONTROLS; index++) begin
        value = control_value(index);
        // Bit 0 of each response must also read 0, since a response is OKAY or SLVERR, and so must
        // scan_out, since scan_en gates every chain off in functional mode.
        if ($isunknown(value) || (index >= FIRST_ZERO && value != 8'd0)) begin
          if (first_bad[index] < 0) begin
            first_bad[index] = cycle;
          end
          bad_count[index]++;
        end
      end
    end

    // REPORT
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (bad_count[index] == 0) begin
        $display("control %-14s known in %0d of %0d cycles, last %s", control_name[index], check_cycles,
                 check_cycles, shown(index));
      end else begin
        failed++;
        $display("control %-14s FAIL, bad in %0d of %0d cycles, first after %0d cycles, last %s",
                 control_name[index], bad_count[index], check_cycles, first_bad[index], shown(index));
      end
    end
    $display("data    %-14s %h", "r_data[63:0]", r_data);
    $display("data    %-14s %h", "cfg_rdata[31:0]", cfg_rdata);
    $display("data    %-14s %b", "cfg_bresp[1:0]", cfg_bresp);
    $display("data    %-14s %b", "cfg_rresp[1:0]", cfg_rresp);

    if (failed == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d control outputs", failed);
    end
    $finish;
  end

endmodule
