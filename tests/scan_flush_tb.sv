// Shift test of the scan chains of the tdp_top netlist.
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;  // 25 MHz
  localparam int  MAX_PATTERN = 1024;
  localparam int  MAX_CYCLES = 8192;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // SHIFT MODE
  // Resets are inactive and every functional input is held at 0.
  tdp_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic                  pattern [MAX_PATTERN];
  int                    pattern_length;
  int                    length [CHAINS];
  int                    inverted [CHAINS];
  string                 clock_name [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  // PATTERN FILE
  // Characters 0 and 1 are the pattern. Other characters, and comments from // to the end of a line, are skipped.
  task automatic read_pattern(input string file);
    int handle;
    int character;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("SCAN FLUSH FAIL: cannot open pattern file %s", file);
      $finish;
    end
    pattern_length = 0;
    character = $fgetc(handle);
    while (character != -1) begin
      if (character == "/") begin
        while (character != -1 && character != "\n") begin
          character = $fgetc(handle);
        end
      end else if (character == "0" || character == "1") begin
        pattern[pattern_length] = (character == "1");
        pattern_length++;
      end
      character = $fgetc(handle);
    end
    $fclose(handle);
  endtask

  initial begin
    string file;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("pattern=%s", file)) begin
      $display("SCAN FLUSH FAIL: no +pattern file");
      $finish;
    end
    read_pattern(file);
    if (pattern_length < 8) begin
      $display("SCAN FLUSH FAIL: pattern %s has %0d bits", file, pattern_length);
      $finish;
    end

    // Lengths and inversions come from the netlist trace.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int traced_length;
      int traced_inversion;
      string traced_clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), traced_inversion) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), traced_clock)) begin
        $display("SCAN FLUSH FAIL: no traced length for chain %0d", chain);
        $finish;
      end
      length[chain] = traced_length;
      inverted[chain] = traced_inversion;
      clock_name[chain] = traced_clock;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + pattern_length + 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // scan_out is sampled and scan_in driven in the low phase, so after the rising edges 0 to k-1 the
    // sample k of a chain of length L holds pattern bit k - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      scan_in = {8{cycle < pattern_length ? pattern[cycle] : 1'b0}};
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end

    // COMPARE
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int first_known;
      logic expected;
      logic got;
      wrong = 0;
      first_wrong = -1;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        expected = pattern[bit_index] ^ inverted[chain][0];
        got = observed[chain][length[chain] + bit_index];
        if (got !== expected) begin
          if (first_wrong < 0) begin
            first_wrong = bit_index;
          end
          wrong++;
        end
      end
      first_known = -1;
      for (int cycle = cycles - 1; cycle >= 0; cycle--) begin
        got = observed[chain][cycle];
        if (got === 1'b0 || got === 1'b1) begin
          first_known = cycle;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d %s %0d flops: pass", chain, clock_name[chain], length[chain]);
      end else begin
        string known;
        known = "no known output";
        if (first_known >= 0) begin
          known = $sformatf("first known output after %0d shifts", first_known);
        end
        failed++;
        $display("chain %0d %s %0d flops: FAIL, %0d of %0d bits wrong, first bit %0d expected %b got %b, %s",
                 chain, clock_name[chain], length[chain], wrong, pattern_length, first_wrong,
                 pattern[first_wrong] ^ inverted[chain][0], observed[chain][length[chain] + first_wrong], known);
      end
    end

    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
