`timescale 1ns/1ps
// Self-checking top-level testbench of tdp_top, scored against the reference model.
module tdp_tb;
  import tdp_model_pkg::*;
  import tdp_stimulus_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RATE_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ZOOM_START = 12'h010;
  localparam logic [11:0] ADDR_ZOOM_STEP = 12'h014;
  localparam logic [11:0] ADDR_CFAR = 12'h018;
  localparam logic [11:0] ADDR_PMR = 12'h01C;
  localparam logic [11:0] ADDR_CELL_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_CELL_COUNT = 12'h024;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h028;
  localparam logic [11:0] ADDR_DETECT_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_RATE_TABLE = 12'h100;
  localparam logic [31:0] ID_BASE = 32'h5444_5000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // BENCH LIMITS
  localparam int SLOTS = 8;
  localparam int AXI_TIMEOUT = 4000;           // clk_cfg cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int MAX_FAILURES = 10;

  // ready patterns of the report stream and of the AXI response channels
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HELD_LOW = 3;
  localparam int READY_MIXED = 4;                // high, then long low stretches, then random, in each window

  // engine state as far as the bench knows it
  localparam int IDLE = 0;
  localparam int BUSY = 1;
  localparam int BUSY_UNKNOWN = 2;

  // CLOCKS
  real period_ns = 8.333;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    // clk_cfg is clk_core divided by two, each edge 0.2 ns after a rising clk_core edge
    forever begin
      #(low_ns) clk_core = 1'b1;
      #0.2 clk_cfg = ~clk_cfg;
      #(high_ns - 0.2) clk_core = 1'b0;
    end
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic s_valid = 1'b0;
  logic [63:0] s_data = '0;
  logic s_ready;
  logic r_valid;
  logic [63:0] r_data;
  logic r_ready = 1'b0;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tdp_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .s_valid     (s_valid),
    .s_data      (s_data),
    .s_ready     (s_ready),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .r_ready     (r_ready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The lane-count runs define TDP_LANES. Every other build leaves LANES at its default.
`ifdef TDP_LANES
  defparam dut.LANES = `TDP_LANES;
`endif

  // RESULTS
  string test_name = "";
  int failures = 0;
  bit run_over = 1'b0;
  int checks = 0;
  int windows_checked = 0;
  int writes_done = 0;
  int reads_done = 0;
  longint watchdog_cycles = 64'd2_000_000;

  // REGISTER MIRROR
  logic mirror_run = 1'b0;
  tdp_config_t mirror;
  int busy_state = IDLE;
  int lanes = 2;

  logic [11:0] named_registers[12] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_RATE_COUNT, ADDR_ZOOM_START,
                                       ADDR_ZOOM_STEP, ADDR_CFAR, ADDR_PMR, ADDR_CELL_CYCLES, ADDR_CELL_COUNT,
                                       ADDR_WINDOW_COUNT, ADDR_DETECT_COUNT};

  // WINDOW STORE
  // Windows are numbered from the start of the run; a core reset abandons
  // the window on the stream and starts a new epoch with the next number.
  logic [63:0] window_beats[SLOTS][WINDOW_BEATS];
  bit window_loaded[SLOTS];
  bit window_config_set[SLOTS];
  tdp_config_t window_config[SLOTS];
  int window_gap_pct[SLOTS];
  int window_pause_odds[SLOTS];
  int window_pause_cycles[SLOTS];
  int window_ready_mode[SLOTS];
  int window_report_count[SLOTS];
  longint first_beat_cycle[SLOTS];
  longint last_beat_cycle[SLOTS];
  realtime first_beat_time[SLOTS];
  realtime last_beat_time[SLOTS];

  // CORE DOMAIN STATE
  longint core_cycle = 0;
  bit monitors_armed = 1'b0;
  bit core_reset_now = 1'b0;       // rst_core_n sampled low at the latest edge
  bit core_reset_prev = 1'b0;      // and at the edge before
  int core_reset_edges = 0;
  int core_resets = 0;

  int tx_window = 0;               // window on the sample stream
  int tx_beat = 0;
  int tx_limit = 0;                // windows below this number may be sent
  int epoch_base = 0;              // first window after the latest core reset
  int tx_pause_window = -1;
  int tx_pause_beat = 0;
  int pause_left = 0;
  bit expect_no_accept = 1'b0;
  bit run_since_core_reset = 1'b0;
  int windows_since_core_reset = 0;
  int first_beats_seen = 0;        // number of the latest window whose first beat was taken, plus one
  longint beats_accepted = 0;

  logic [63:0] expected_reports[$];
  int expected_windows[$];
  int reports_done_window = -1;    // every report of this window and the ones before has arrived
  int reports_received = 0;
  int reports_cut_off = 0;
  int detects_since_clear = 0;

  int report_ready_override = -1;
  bit report_waiting = 1'b0;
  logic [63:0] report_waiting_data = '0;
  bit s_ready_seen = 1'b0;
  longint s_ready_rise_cycle = 0;
  longint last_beat_core_cycle = -1;

  // A STATUS read that finds the engine idle, with RUN clear, means that
  // s_ready stays low until RUN is set again. No beat may then be taken
  // from the core cycle of that read's address handshake on.
  bit idle_seen = 1'b0;
  longint idle_from_cycle = 0;
  longint run_set_cycle = 0;       // core cycle of the latest RUN = 1 address handshake

  // CONFIGURATION DOMAIN STATE
  longint cfg_cycle = 0;
  bit cfg_reset_now = 1'b0;
  bit cfg_reset_prev = 1'b0;
  int cfg_resets = 0;
  int aw_handshakes = 0;
  int ar_handshakes = 0;
  int b_transfers = 0;
  int r_transfers = 0;
  longint last_aw_cycle = 0;
  longint last_ar_cycle = 0;
  longint last_ar_core_cycle = 0;
  longint last_b_cycle = 0;
  longint last_r_cycle = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  bit b_waiting = 1'b0;
  logic [1:0] b_waiting_resp = '0;
  bit rd_waiting = 1'b0;
  logic [33:0] rd_waiting_value = '0;
  int bready_mode = READY_HIGH;
  int rready_mode = READY_HIGH;

  // ready pattern state of the report, write response and read response channels
  localparam int REPORT_CHANNEL = 0;
  localparam int B_CHANNEL = 1;
  localparam int R_CHANNEL = 2;
  int ready_stretch[3] = '{0, 0, 0};
  bit ready_low_phase[3] = '{1'b0, 1'b0, 1'b0};

  // CHECKS
  function automatic void finish_run();
    if (run_over) return;
    if (windows_checked > 0 && reports_received == 0) fail("bench: no report beat was compared in this run");
    if (run_over) return;
    run_over = 1'b1;
    $display("SUMMARY test=%s cycles=%0d windows_compared=%0d reports_compared=%0d reports_cut_off=%0d",
             test_name, core_cycle, windows_checked, reports_received, reports_cut_off);
    $display("SUMMARY beats=%0d axi_writes=%0d axi_reads=%0d core_resets=%0d cfg_resets=%0d checks=%0d failures=%0d",
             beats_accepted, writes_done, reads_done, core_resets, cfg_resets, checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d check(s) failed in test=%s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(string reason);
    if (run_over) return;
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    if (failures >= MAX_FAILURES) finish_run();
  endfunction

  function automatic void check(bit condition, string reason);
    checks++;
    if (!condition) fail(reason);
  endfunction

  function automatic string fields(logic [63:0] beat);
    return $sformatf("cell %0d parity %0d peak %0d mean %0d rate %0d bin %0d ratios %0d/%0d/%0d/%0d",
                     beat[62:57], beat[63], beat[15:0], beat[31:16], beat[36:32], beat[40:37],
                     beat[44:41], beat[48:45], beat[52:49], beat[56:53]);
  endfunction

  function automatic int parity_of(int window);
    return (window - epoch_base) % 2;
  endfunction

  // EXPECTED REPORTS
  // Each window is scored when its last beat is taken, with the register
  // values of that moment unless the test has planned its configuration.
  // The scoring runs in its own process, so that the clocked monitor stays
  // light.
  int last_completed_window = -1;
  int last_scored_window = -1;
  bit window_completed[SLOTS];
  int window_epoch[SLOTS];

  initial forever begin
    int slot;
    tdp_config_t config_value;
    report_queue_t reports;
    wait (last_completed_window != last_scored_window);
    while (last_scored_window < last_completed_window) begin
      last_scored_window++;
      slot = last_scored_window % SLOTS;
      if (window_completed[slot] && window_epoch[slot] == core_resets) begin
        config_value = window_config_set[slot] ? window_config[slot] : mirror;
        window_reports(window_beats[slot], config_value, parity_of(last_scored_window) != 0, reports);
        window_report_count[slot] = reports.size();
        foreach (reports[i]) begin
          expected_reports.push_back(reports[i]);
          expected_windows.push_back(last_scored_window);
        end
      end
    end
    update_reports_done();
  end

  function automatic void update_reports_done();
    reports_done_window = (expected_windows.size() > 0) ? expected_windows[0] - 1 : last_scored_window;
  endfunction

  // Review finding 4: every field of every report beat is compared with the model.
  function automatic void score_report(logic [63:0] beat);
    logic [63:0] expected;
    int window;
    checks++;
    if (expected_reports.size() == 0) begin
      fail($sformatf("unexpected report beat %016h (%s)", beat, fields(beat)));
      return;
    end
    expected = expected_reports.pop_front();
    window = expected_windows.pop_front();
    reports_received++;
    detects_since_clear++;
    if (beat !== expected)
      fail($sformatf("report of window %0d: got %016h (%s), model %016h (%s)",
                     window, beat, fields(beat), expected, fields(expected)));
  endfunction

  function automatic bit next_ready(int channel, int mode, int low_min, int low_max);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_HELD_LOW: return 1'b0;
      READY_RANDOM: return 1'($urandom_range(0, 1));
      default: begin
        if (ready_stretch[channel] == 0) begin
          ready_low_phase[channel] = !ready_low_phase[channel];
          ready_stretch[channel] = ready_low_phase[channel] ? int'($urandom_range(low_min, low_max))
                                                            : int'($urandom_range(1, 6));
        end
        ready_stretch[channel]--;
        return !ready_low_phase[channel];
      end
    endcase
  endfunction

  // CORE DOMAIN MONITOR AND STREAM DRIVERS
  always @(posedge clk_core) begin
    int slot;
    int mode;
    bit offer;
    core_cycle++;
    core_reset_prev = core_reset_now;
    core_reset_now = !rst_core_n;
    core_reset_edges = core_reset_now ? core_reset_edges + 1 : 0;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test=%s did not finish within %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // port rules
    if (monitors_armed) begin
      if (core_reset_prev && s_ready) fail("s_ready high while rst_core_n is low");
      if (core_reset_prev && r_valid) fail("r_valid high while rst_core_n is low");
      if (s_ready && !run_since_core_reset) fail("s_ready high before CTRL.RUN was set");
      if (r_valid && windows_since_core_reset == 0) fail("r_valid high with no window received since rst_core_n");
      if (report_waiting && !core_reset_prev && (r_valid !== 1'b1 || r_data !== report_waiting_data))
        fail($sformatf("report beat %016h withdrawn or changed before its transfer", report_waiting_data));
    end
    if (s_ready && !s_ready_seen) s_ready_rise_cycle = core_cycle;
    s_ready_seen = s_ready;

    // sample stream
    if (s_valid && s_ready) begin
      slot = tx_window % SLOTS;
      if (expect_no_accept)
        fail($sformatf("beat %0d of window %0d taken while the engine is stopped", tx_beat, tx_window));
      if (idle_seen && core_cycle >= idle_from_cycle)
        fail($sformatf("beat %0d of window %0d taken after STATUS read idle with RUN clear", tx_beat, tx_window));
      last_beat_core_cycle = core_cycle;
      if (tx_beat == 0) begin
        first_beat_cycle[slot] = core_cycle;
        first_beat_time[slot] = $realtime;
        first_beats_seen = tx_window + 1;
      end
      tx_beat++;
      beats_accepted++;
      if (tx_beat == WINDOW_BEATS) begin
        last_beat_cycle[slot] = core_cycle;
        last_beat_time[slot] = $realtime;
        window_completed[slot] = 1'b1;
        window_epoch[slot] = core_resets;
        last_completed_window = tx_window;
        windows_since_core_reset++;
        tx_window++;
        tx_beat = 0;
      end
    end

    // report stream
    if (r_valid && r_ready) score_report(r_data);
    report_waiting = r_valid && !r_ready;
    report_waiting_data = r_data;

    // core reset abandons the window on the stream and every pending report
    if (core_reset_now && !core_reset_prev) begin
      if (tx_beat != 0) tx_window++;
      tx_beat = 0;
      epoch_base = tx_window;
      reports_cut_off += expected_reports.size();
      expected_reports.delete();
      expected_windows.delete();
      run_since_core_reset = 1'b0;
      windows_since_core_reset = 0;
      detects_since_clear = 0;
      report_waiting = 1'b0;
      pause_left = 0;
      core_resets++;
    end
    update_reports_done();

    // next sample beat; an offer that was not taken stands
    if (!(s_valid && !s_ready) || core_reset_now) begin
      slot = tx_window % SLOTS;
      offer = 1'b0;
      if (tx_window < tx_limit && window_loaded[slot]
          && !(tx_window == tx_pause_window && tx_beat >= tx_pause_beat)) begin
        if (pause_left > 0) pause_left--;
        else if (window_pause_odds[slot] > 0 && $urandom_range(0, window_pause_odds[slot] - 1) == 0)
          pause_left = window_pause_cycles[slot];
        else offer = ($urandom_range(0, 99) >= window_gap_pct[slot]);
      end
      s_valid <= offer;
      s_data <= offer ? window_beats[slot][tx_beat] : {$urandom, $urandom};
    end

    // report ready
    if (report_ready_override >= 0) mode = report_ready_override;
    else if (expected_windows.size() > 0) mode = window_ready_mode[expected_windows[0] % SLOTS];
    else mode = READY_HIGH;
    if (mode == READY_MIXED) mode = (reports_received % 64 < 16) ? READY_HIGH
                                  : (reports_received % 64 < 40) ? READY_LOW : READY_RANDOM;
    r_ready <= next_ready(REPORT_CHANNEL, mode, 300, 1500);
  end

  // CONFIGURATION DOMAIN MONITOR
  // Review finding 1: every response transfers exactly once, whatever the ready pattern.
  always @(posedge clk_cfg) begin
    cfg_cycle++;
    cfg_reset_prev = cfg_reset_now;
    cfg_reset_now = !rst_cfg_n;

    // port rules
    if (monitors_armed) begin
      if (cfg_reset_prev && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail("AXI4-Lite ready or valid high while rst_cfg_n is low");
      if (cfg_awready !== cfg_wready) fail("cfg_awready and cfg_wready differ");
      if (cfg_bresp[0] !== 1'b0 || cfg_rresp[0] !== 1'b0)
        fail($sformatf("bit 0 of a response is not 0: cfg_bresp %b, cfg_rresp %b", cfg_bresp, cfg_rresp));
      if (b_waiting && !cfg_reset_prev && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_waiting_resp))
        fail("write response withdrawn or changed before its transfer");
      if (rd_waiting && !cfg_reset_prev && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== rd_waiting_value))
        fail("read response withdrawn or changed before its transfer");
    end

    // handshakes
    if (cfg_awvalid && cfg_awready) begin
      if (core_reset_edges >= CORE_RESET_CYCLES)
        fail($sformatf("write address %03h taken while the register file is in reset", cfg_awaddr));
      aw_handshakes++;
      last_aw_cycle = cfg_cycle;
      writes_outstanding++;
      if (cfg_awaddr[11:2] == ADDR_CTRL[11:2] && cfg_wstrb[0] && cfg_wdata[0]) begin
        run_since_core_reset = 1'b1;
        idle_seen = 1'b0;
        run_set_cycle = core_cycle;
      end
    end
    if (cfg_arvalid && cfg_arready) begin
      if (core_reset_edges >= CORE_RESET_CYCLES)
        fail($sformatf("read address %03h taken while the register file is in reset", cfg_araddr));
      ar_handshakes++;
      last_ar_cycle = cfg_cycle;
      last_ar_core_cycle = core_cycle;
      reads_outstanding++;
    end
    if (cfg_bvalid && cfg_bready) begin
      if (writes_outstanding == 0) fail("write response with no write outstanding");
      else writes_outstanding--;
      b_transfers++;
      last_b_cycle = cfg_cycle;
      last_bresp = cfg_bresp;
    end
    if (cfg_rvalid && cfg_rready) begin
      if (reads_outstanding == 0) fail("read response with no read outstanding");
      else reads_outstanding--;
      r_transfers++;
      last_r_cycle = cfg_cycle;
      last_rresp = cfg_rresp;
      last_rdata = cfg_rdata;
    end
    b_waiting = cfg_bvalid && !cfg_bready;
    b_waiting_resp = cfg_bresp;
    rd_waiting = cfg_rvalid && !cfg_rready;
    rd_waiting_value = {cfg_rresp, cfg_rdata};

    // a cfg reset abandons whatever is outstanding
    if (cfg_reset_now && !cfg_reset_prev) begin
      writes_outstanding = 0;
      reads_outstanding = 0;
      b_waiting = 1'b0;
      rd_waiting = 1'b0;
      cfg_resets++;
    end

    cfg_bready <= next_ready(B_CHANNEL, bready_mode, 20, 90);
    cfg_rready <= next_ready(R_CHANNEL, rready_mode, 20, 90);
  end

  // STEPS
  task automatic cfg_step();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #1;
  endtask

  task automatic core_wait(longint cycles);
    if (cycles > 2) #((cycles - 2) * period_ns);
    core_step();
  endtask

  // AXI4-LITE MASTER
  // Address and data go out together; an access abandoned by rst_cfg_n
  // returns with completed low.
  task automatic perform_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output bit completed);
    int resets_before;
    int handshakes_before;
    int responses_before;
    int waited;
    resets_before = cfg_resets;
    handshakes_before = aw_handshakes;
    responses_before = b_transfers;
    completed = 1'b0;
    resp = 2'b11;
    cfg_awaddr = addr;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (aw_handshakes == handshakes_before && cfg_resets == resets_before && waited < AXI_TIMEOUT);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 12'($urandom);
    cfg_wdata = $urandom;
    cfg_wstrb = 4'($urandom);
    if (aw_handshakes == handshakes_before) begin
      if (cfg_resets == resets_before) fail($sformatf("write to %03h not accepted", addr));
      return;
    end
    waited = 0;
    while (b_transfers == responses_before && cfg_resets == resets_before && waited < AXI_TIMEOUT) begin
      cfg_step();
      waited++;
    end
    if (b_transfers != responses_before) begin
      completed = 1'b1;
      resp = last_bresp;
      writes_done++;
    end
    else if (cfg_resets == resets_before) fail($sformatf("no response to the write to %03h", addr));
  endtask

  task automatic perform_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit completed);
    int resets_before;
    int handshakes_before;
    int responses_before;
    int waited;
    longint handshake_cycle;
    resets_before = cfg_resets;
    handshakes_before = ar_handshakes;
    responses_before = r_transfers;
    completed = 1'b0;
    resp = 2'b11;
    data = '0;
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (ar_handshakes == handshakes_before && cfg_resets == resets_before && waited < AXI_TIMEOUT);
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'($urandom);
    if (ar_handshakes == handshakes_before) begin
      if (cfg_resets == resets_before) fail($sformatf("read of %03h not accepted", addr));
      return;
    end
    handshake_cycle = last_ar_core_cycle;
    waited = 0;
    while (r_transfers == responses_before && cfg_resets == resets_before && waited < AXI_TIMEOUT) begin
      cfg_step();
      waited++;
    end
    if (r_transfers != responses_before) begin
      completed = 1'b1;
      resp = last_rresp;
      data = last_rdata;
      reads_done++;
      if (addr[11:2] == ADDR_STATUS[11:2] && resp === OKAY && data[0] === 1'b0 && handshake_cycle > run_set_cycle)
        note_idle(handshake_cycle);
    end
    else if (cfg_resets == resets_before) fail($sformatf("no response to the read of %03h", addr));
  endtask

  function automatic void note_idle(longint handshake_cycle);
    if (last_beat_core_cycle >= handshake_cycle)
      fail($sformatf("STATUS read idle, but a beat was taken in core cycle %0d, after its handshake in cycle %0d",
                     last_beat_core_cycle, handshake_cycle));
    if (!idle_seen || handshake_cycle < idle_from_cycle) idle_from_cycle = handshake_cycle;
    idle_seen = 1'b1;
  endfunction

  // REGISTER PREDICTION
  function automatic int nominal_cell_cycles(int rate_count);
    return 1024 * ((rate_count + lanes - 1) / lanes);
  endfunction

  // The watchdog limits of the runs are set for two lanes. With one lane a
  // cell takes more passes, and the limit grows with them.
  function automatic longint lane_watchdog(longint two_lane_cycles, int rate_count);
    int passes;
    int two_lane_passes;
    passes = (rate_count + lanes - 1) / lanes;
    two_lane_passes = (rate_count + 1) / 2;
    if (passes <= two_lane_passes) return two_lane_cycles;
    return two_lane_cycles * longint'(passes) / longint'(two_lane_passes);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b]) old_value[8 * b +: 8] = data[8 * b +: 8];
    return old_value;
  endfunction

  function automatic bit is_rate_table(logic [11:0] addr);
    return addr >= ADDR_RATE_TABLE && addr < ADDR_RATE_TABLE + 12'h060;
  endfunction

  function automatic bit is_counter(logic [11:0] addr);
    return addr >= ADDR_CELL_CYCLES && addr <= ADDR_DETECT_COUNT;
  endfunction

  function automatic logic [11:0] table_addr(int r);
    return ADDR_RATE_TABLE + 12'(4 * r);
  endfunction

  function automatic logic [31:0] mirror_value(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (is_rate_table(word)) return mirror.rate_table[(word - ADDR_RATE_TABLE) >> 2];
    case (word)
      ADDR_ID: return ID_BASE | 32'(lanes);
      ADDR_CTRL: return {31'b0, mirror_run};
      ADDR_RATE_COUNT: return {27'b0, mirror.rate_count};
      ADDR_ZOOM_START: return mirror.zoom_start;
      ADDR_ZOOM_STEP: return mirror.zoom_step;
      ADDR_CFAR: return mirror.cfar;
      ADDR_PMR: return {24'b0, mirror.pmr};
      default: return '0;
    endcase
  endfunction

  // Response and stored value of a write; known is low where the bench cannot tell.
  function automatic void predict_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                        output logic [1:0] resp, output logic [31:0] value, output bit known);
    logic [11:0] word;
    logic [31:0] merged;
    bit kernel;
    word = {addr[11:2], 2'b00};
    merged = merge(mirror_value(word), data, strb);
    kernel = is_rate_table(word) || word == ADDR_ZOOM_START || word == ADDR_ZOOM_STEP;
    known = 1'b1;
    resp = SLVERR;
    value = mirror_value(word);
    if (kernel) begin
      if (busy_state == BUSY_UNKNOWN) known = 1'b0;
      else if (busy_state == IDLE) begin
        resp = OKAY;
        value = merged;
      end
    end
    else case (word)
      ADDR_CTRL: begin
        resp = OKAY;
        value = merged & 32'h3;
      end
      ADDR_RATE_COUNT:
        if (merged[4:0] >= 5'd1 && merged[4:0] <= 5'd24) begin
          resp = OKAY;
          value = {27'b0, merged[4:0]};
        end
      ADDR_CFAR: begin
        merged &= 32'h00FF_1F3F;
        if (cfar_nref(merged) >= 1 && cfar_nref(merged) <= 8 && cfar_rank(merged) >= 1
            && cfar_rank(merged) <= 2 * cfar_nref(merged)) begin
          resp = OKAY;
          value = merged;
        end
      end
      ADDR_PMR: begin
        resp = OKAY;
        value = merged & 32'hFF;
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] value);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (is_rate_table(word)) mirror.rate_table[(word - ADDR_RATE_TABLE) >> 2] = value;
    case (word)
      ADDR_CTRL: begin
        if (value[0]) busy_state = BUSY;
        else if (mirror_run) busy_state = BUSY_UNKNOWN;
        mirror_run = value[0];
        if (value[1]) detects_since_clear = 0;
      end
      ADDR_RATE_COUNT: mirror.rate_count = value[4:0];
      ADDR_ZOOM_START: mirror.zoom_start = value;
      ADDR_ZOOM_STEP: mirror.zoom_step = value;
      ADDR_CFAR: mirror.cfar = value;
      ADDR_PMR: mirror.pmr = value[7:0];
      default: ;
    endcase
  endfunction

  function automatic void mirror_reset();
    mirror = reset_config();
    mirror_run = 1'b0;
    busy_state = IDLE;
    detects_since_clear = 0;
  endfunction

  // REGISTER ACCESS
  task automatic checked_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] expected_resp;
    logic [31:0] value;
    bit known;
    logic [1:0] resp;
    bit completed;
    int resets_before;
    predict_write(addr, data, strb, expected_resp, value, known);
    if (!known) begin
      fail($sformatf("bench error: write to %03h while the engine state is unknown", addr));
      return;
    end
    resets_before = cfg_resets;
    perform_write(addr, data, strb, resp, completed);
    if (!completed) begin
      if (cfg_resets == resets_before) fail($sformatf("write to %03h did not complete", addr));
      return;
    end
    check(resp === expected_resp, $sformatf("write %08h strobes %b to %03h answered %0d, expected %0d",
                                           data, strb, addr, resp, expected_resp));
    if (resp === OKAY && expected_resp === OKAY) apply_write(addr, value);
  endtask

  task automatic okay_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit completed;
    perform_read(addr, data, resp, completed);
    if (!completed) fail($sformatf("read of %03h did not complete", addr));
    else check(resp === OKAY, $sformatf("read of %03h answered %0d", addr, resp));
  endtask

  // ACCESS SERVERS
  // One process per AXI4-Lite channel carries out every access, so that the
  // tasks called from the runs stay small where Verilator inlines them.
  localparam int RAW = 0;
  localparam int CHECKED = 1;
  localparam int MUST_SUCCEED = 2;

  bit write_server_taken = 1'b0;
  int write_requests = 0;
  int write_replies = 0;
  int request_write_kind = RAW;
  logic [11:0] request_write_addr = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0] request_write_strb = '0;
  logic [1:0] served_write_resp = '0;
  bit served_write_completed = 1'b0;

  bit read_server_taken = 1'b0;
  int read_requests = 0;
  int read_replies = 0;
  int request_read_kind = RAW;
  logic [11:0] request_read_addr = '0;
  logic [31:0] served_read_data = '0;
  logic [1:0] served_read_resp = '0;
  bit served_read_completed = 1'b0;

  initial forever begin
    wait (write_requests != write_replies);
    if (request_write_kind == RAW)
      perform_write(request_write_addr, request_write_data, request_write_strb, served_write_resp,
                    served_write_completed);
    else checked_write(request_write_addr, request_write_data, request_write_strb);
    write_replies++;
  end

  initial forever begin
    wait (read_requests != read_replies);
    if (request_read_kind == RAW)
      perform_read(request_read_addr, served_read_data, served_read_resp, served_read_completed);
    else if (request_read_kind == CHECKED) checked_read(request_read_addr);
    else okay_read(request_read_addr, served_read_data);
    read_replies++;
  end

  task automatic post_write(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit taken = 1'b0);
    if (!taken) begin
      while (write_server_taken) cfg_step();
      write_server_taken = 1'b1;
    end
    request_write_kind = kind;
    request_write_addr = addr;
    request_write_data = data;
    request_write_strb = strb;
    write_requests++;
    wait (write_replies == write_requests);
    write_server_taken = 1'b0;
  endtask

  task automatic post_read(int kind, logic [11:0] addr, bit taken = 1'b0);
    if (!taken) begin
      while (read_server_taken) cfg_step();
      read_server_taken = 1'b1;
    end
    request_read_kind = kind;
    request_read_addr = addr;
    read_requests++;
    wait (read_replies == read_requests);
    read_server_taken = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit completed);
    post_write(RAW, addr, data, strb);
    resp = served_write_resp;
    completed = served_write_completed;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    post_read(RAW, addr);
    data = served_read_data;
    resp = served_read_resp;
    completed = served_read_completed;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    post_write(CHECKED, addr, data, strb);
  endtask

  task automatic reg_check(input logic [11:0] addr);
    post_read(CHECKED, addr);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    post_read(MUST_SUCCEED, addr);
    data = served_read_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    check(data === expected, $sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
  endtask

  // A read compared with the mirror; counters are only checked for the response.
  task automatic checked_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] word;
    bit completed;
    int resets_before;
    logic [31:0] status_busy;
    word = {addr[11:2], 2'b00};
    resets_before = cfg_resets;
    perform_read(addr, data, resp, completed);
    if (!completed) begin
      if (cfg_resets == resets_before) fail($sformatf("read of %03h did not complete", addr));
      return;
    end
    status_busy = mirror_run ? 32'h1 : 32'h3;
    if (word == ADDR_STATUS) begin
      check(resp === OKAY, "STATUS read answered SLVERR");
      case (busy_state)
        IDLE: check(data === 32'h0, $sformatf("STATUS reads %08h, expected idle", data));
        BUSY: check(data === status_busy, $sformatf("STATUS reads %08h, expected %08h", data, status_busy));
        default: check(data === 32'h0 || data === status_busy, $sformatf("STATUS reads %08h", data));
      endcase
    end
    else if (is_counter(word)) check(resp === OKAY, $sformatf("counter %03h read answered %0d", addr, resp));
    else if (word <= ADDR_PMR || is_rate_table(word)) begin
      check(resp === OKAY, $sformatf("read of %03h answered %0d", addr, resp));
      check(data === mirror_value(word), $sformatf("register %03h reads %08h, expected %08h", addr, data,
                                                  mirror_value(word)));
    end
    else begin
      check(resp === SLVERR, $sformatf("read of unmapped %03h answered %0d", addr, resp));
      check(data === 32'h0, $sformatf("read of unmapped %03h returned %08h", addr, data));
    end
  endtask

  task automatic check_all_registers();
    foreach (named_registers[i]) reg_check(named_registers[i]);
    for (int r = 0; r < MAX_RATES; r++) reg_check(table_addr(r));
  endtask

  task automatic check_counters(int cell_count, int window_count, int detect_count);
    reg_expect(ADDR_CELL_COUNT, 32'(cell_count));
    reg_expect(ADDR_WINDOW_COUNT, 32'(window_count & 16'hFFFF));
    reg_expect(ADDR_DETECT_COUNT, 32'(detect_count & 16'hFFFF));
  endtask

  task automatic wait_idle(int max_reads = 4000);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] == 1'b0) begin
        check(status === 32'h0, $sformatf("STATUS reads %08h when idle", status));
        busy_state = IDLE;
        return;
      end
      check(status[1] === !mirror_run, $sformatf("STATUS reads %08h with RUN %0d", status, mirror_run));
      core_wait(200);
    end
    fail("engine still busy after the drain time-out");
  endtask

  task automatic stop_engine();
    reg_write(ADDR_CTRL, 32'h0);
    wait_idle();
  endtask

  // CONFIGURATION HELPERS
  task automatic program_rate_table(int variant);
    for (int r = 0; r < MAX_RATES; r++) reg_write(table_addr(r), phasor(chirp_rate(r, variant)));
  endtask

  task automatic write_thresholds(int rate_count, logic [31:0] cfar, logic [7:0] pmr);
    if (mirror.rate_count != 5'(rate_count)) reg_write(ADDR_RATE_COUNT, 32'(rate_count));
    if (mirror.cfar != cfar) reg_write(ADDR_CFAR, cfar);
    if (mirror.pmr != pmr) reg_write(ADDR_PMR, 32'(pmr));
  endtask

  function automatic tdp_config_t planned_config(int rate_count, logic [31:0] cfar, logic [7:0] pmr);
    tdp_config_t config_value;
    config_value = mirror;
    config_value.rate_count = 5'(rate_count);
    config_value.cfar = cfar;
    config_value.pmr = pmr;
    return config_value;
  endfunction

  // Writes each planned window's thresholds while the window before it is
  // searched: delay cycles after the planned window's first beat is taken,
  // the earlier window has started its search and the planned one has not.
  task automatic write_planned_configs(int first_window, int last_window, longint delay);
    int slot;
    for (int window = first_window; window <= last_window; window++) begin
      while (first_beats_seen <= window) core_wait(16);
      core_wait(delay);
      slot = window % SLOTS;
      write_thresholds(int'(window_config[slot].rate_count), window_config[slot].cfar, window_config[slot].pmr);
    end
  endtask

  // The first two targets stand well clear of the clutter, so that every
  // window has detections whatever the seed.
  function automatic target_queue_t random_targets(int count, int rate_count, int variant, int min_amplitude,
                                                   int max_amplitude);
    target_queue_t targets;
    int used[$];
    int cell_index;
    int amplitude;
    for (int t = 0; t < count; t++) begin
      do cell_index = int'($urandom_range(0, CELLS - 1));
      while (cell_index inside {used});
      used.push_back(cell_index);
      amplitude = (t < 2) ? int'($urandom_range(13000, 15000)) : int'($urandom_range(min_amplitude, max_amplitude));
      targets.push_back(matched_target(cell_index, real'(amplitude),
                                       real'($urandom_range(0, 150)) / 10.0,
                                       chirp_rate(int'($urandom_range(0, rate_count - 1)), variant)));
    end
    return targets;
  endfunction

  task automatic load_window(int window, input logic [63:0] beats[WINDOW_BEATS], input bit config_set,
                             input tdp_config_t config_value);
    int slot;
    slot = window % SLOTS;
    if (window >= SLOTS) fail("bench error: too many windows for the window store");
    window_beats[slot] = beats;
    window_config_set[slot] = config_set;
    window_config[slot] = config_value;
    window_loaded[slot] = 1'b1;
  endtask

  task automatic load_clutter_window(int window, target_queue_t targets, bit config_set = 1'b0,
                                     tdp_config_t config_value = mirror);
    logic [63:0] beats[WINDOW_BEATS];
    clutter_window(2000, 2500, targets, beats);
    load_window(window, beats, config_set, config_value);
  endtask

  function automatic void set_pacing(int window, int gap_pct, int pause_odds, int pause_cycles, int ready_mode);
    int slot;
    slot = window % SLOTS;
    window_gap_pct[slot] = gap_pct;
    window_pause_odds[slot] = pause_odds;
    window_pause_cycles[slot] = pause_cycles;
    window_ready_mode[slot] = ready_mode;
  endfunction

  function automatic void report_config(tdp_config_t config_value, int window, string label);
    $display("%s: window %0d R %0d NREF %0d GUARD %0d RANK %0d SCALE %0d PMR %0d, %0d reports expected",
             label, window, config_value.rate_count, cfar_nref(config_value.cfar), cfar_guard(config_value.cfar),
             cfar_rank(config_value.cfar), cfar_scale(config_value.cfar), config_value.pmr,
             window_report_count[window % SLOTS]);
  endfunction

  // Waits for every report of the window, then reads the counters that
  // follow it. The search of the next window may already have finished a
  // cell, so CELL_CYCLES is checked against a range. Review finding 2: the
  // cell time is asserted after every window of every run.
  task automatic check_window_done(int window, int windows_since_clear, int cell_cycles_low, int cell_cycles_high);
    logic [31:0] value;
    bit seen;
    while (reports_done_window < window) core_wait(16);
    seen = 1'b0;
    for (int i = 0; i < 20000 && !seen; i++) begin
      reg_read(ADDR_WINDOW_COUNT, value);
      if (value == 32'(windows_since_clear & 16'hFFFF)) seen = 1'b1;
      else core_wait(256);
    end
    check(seen, $sformatf("WINDOW_COUNT reads %0d, expected %0d after window %0d", value, windows_since_clear, window));
    reg_read(ADDR_CELL_CYCLES, value);
    check(value >= 32'(cell_cycles_low) && value <= 32'(cell_cycles_high),
          $sformatf("CELL_CYCLES reads %0d after window %0d, expected %0d to %0d", value, window,
                    cell_cycles_low, cell_cycles_high));
    reg_expect(ADDR_DETECT_COUNT, 32'(detects_since_clear & 16'hFFFF));
    reg_check(ADDR_STATUS);
    windows_checked++;
    $display("window %0d done at %0.0f ns: %0d reports, CELL_CYCLES %0d", window, $realtime,
             window_report_count[window % SLOTS], value);
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) core_step();
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    rst_cfg_n = 1'b0;
    repeat (cycles) cfg_step();
    rst_cfg_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] id;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) core_step();
    cfg_step();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    mirror_reset();
    repeat (4) core_step();
    monitors_armed = 1'b1;
    reg_read(ADDR_ID, id);
    lanes = int'(id[3:0]);
    check(id[31:4] == ID_BASE[31:4], $sformatf("ID reads %08h", id));
    check(lanes >= 1 && lanes <= 3, $sformatf("ID gives %0d lanes", lanes));
    if (lanes < 1) lanes = 1;
    $display("tdp_top with %0d lanes, period %0.3f ns, test=%s", lanes, period_ns, test_name);
  endtask

  // MODEL SELF-TEST
  // Hand-computed values for the arithmetic corners.
  task automatic model_self_test();
    logic [63:0] beats[WINDOW_BEATS];
    logic [63:0] word;
    tdp_config_t config_value;
    logic [63:0] words[CELLS];

    check(cmul(32'h0000_7FFF, 32'h0000_7FFF) == 32'h0000_7FFE, "model: 1.0 x 1.0 rounds to 0x7FFE");
    check(cmul(32'h0000_8000, 32'h0000_8000) == 32'h0000_7FFF, "model: -1 x -1 saturates to 0x7FFF");
    check(cmul(32'h8000_8000, 32'h8000_8000) == 32'h7FFF_0000, "model: (-1-j)^2 saturates the imaginary part");
    check(cmul(32'h0000_8000, 32'h0000_7FFF) == 32'h0000_8001, "model: -1 x 0x7FFF rounds to -32767");
    check(cmul(32'h0000_0001, 32'h0000_4000) == 32'h0000_0001, "model: +0.5 LSB rounds up");
    check(cmul(32'h0000_FFFF, 32'h0000_4000) == 32'h0000_0000, "model: -0.5 LSB rounds up to 0");
    check(cmul(32'h0000_0001, 32'h0000_3FFF) == 32'h0000_0000, "model: below half rounds down");
    check(cmul(32'h0001_0000, 32'h0001_0000) == 32'h0000_0000, "model: j x j of one LSB rounds to 0");
    check(cmul(32'h7FFF_0000, 32'h7FFF_0000) == 32'h0000_8002, "model: 0x7FFF j squared rounds to -32766");
    check(magnitude(-64000, 32000) == 2375, "model: magnitude of (-64000, 32000)");
    check(magnitude(4000000, 0) == 65535, "model: magnitude saturates");
    check(ratio(5, 0) == 0 && ratio(100, 100) == 15 && ratio(50, 100) == 8, "model: neighbour ratios");

    // pure tone at bin 3 in cell 5, all other cells silent
    config_value = reset_config();
    config_value.rate_count = 5'd1;
    for (int b = 0; b < WINDOW_BEATS; b++) beats[b] = '0;
    for (int n = 0; n < PULSES; n++)
      beats[n * 32 + 2][63:32] = make_complex(round_real(8000.0 * $cos(-2.0 * PI * 3.0 * n / 64.0)),
                                              round_real(8000.0 * $sin(-2.0 * PI * 3.0 * n / 64.0)));
    word = detector_word(beats, 5, config_value);
    check(word[36:32] == 5'd0 && word[40:37] == 4'd3,
          $sformatf("model: tone peak at rate %0d bin %0d, expected 0 and 3", word[36:32], word[40:37]));
    check(word[15:0] >= 16'd15500 && word[15:0] <= 16'd17200, $sformatf("model: tone peak %0d, expected near 16000",
                                                                        word[15:0]));
    check(word[44:41] == 4'd0 && word[48:45] == 4'd0, "model: tone neighbours in bin are near zero");
    check(word[31:16] >= 16'd960 && word[31:16] <= 16'd1100, $sformatf("model: tone mean %0d, expected near peak / 16",
                                                                       word[31:16]));
    check(word[63:57] == '0, "model: detector word leaves cell and parity zero");
    check(detector_word(beats, 4, config_value) == '0, "model: silent cell gives a zero word");

    // edges count as 65535, ranks counted with repeats
    for (int c = 0; c < CELLS; c++) words[c] = 64'(100 + c);
    check(reference_level(words, 0, make_cfar(2, 1, 1, 16)) == 102, "model: rank 1 at cell 0");
    check(reference_level(words, 0, make_cfar(2, 1, 3, 16)) == OUTSIDE_PEAK, "model: rank 3 at cell 0 is outside");
    check(reference_level(words, 63, make_cfar(1, 0, 1, 16)) == 162, "model: rank 1 at cell 63");
    words[10] = 64'd200;
    words[11] = 64'd200;
    words[12] = 64'd200;
    check(!cell_detected(words, 11, make_cfar(1, 0, 1, 16), 8'd0), "model: 16 peak equal to SCALE X detects nothing");
    check(cell_detected(words, 11, make_cfar(1, 0, 1, 15), 8'd0), "model: SCALE just below detects");
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    mirror = reset_config();
    for (int s = 0; s < SLOTS; s++) begin
      window_loaded[s] = 1'b0;
      window_completed[s] = 1'b0;
      window_epoch[s] = 0;
      window_config_set[s] = 1'b0;
      window_gap_pct[s] = 0;
      window_pause_odds[s] = 0;
      window_pause_cycles[s] = 0;
      window_ready_mode[s] = READY_HIGH;
      window_report_count[s] = 0;
      first_beat_cycle[s] = 0;
      last_beat_cycle[s] = 0;
    end
    model_self_test();
    bring_up();
    case (test_name)
      "sustained": test_sustained();
      "regs": test_regs();
      "midwindow": test_midwindow();
      "rates": test_rates();
      "backpressure": test_backpressure();
      "threshold": test_threshold();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_min": test_reset_min();
      "reset_xfer": test_reset_xfer();
      "stop": test_stop();
      "plane": test_plane();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // TEST RUNS
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  // Random reads of every kind of address; reads cut by rst_cfg_n are allowed.
  task automatic random_reads();
    logic [11:0] addr;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      case ($urandom_range(0, 3))
        0: addr = table_addr(int'($urandom_range(0, MAX_RATES - 1)));
        1: addr = 12'h030 + 12'(4 * $urandom_range(0, 50));
        default: addr = named_registers[$urandom_range(0, 11)];
      endcase
      reg_check(addr);
      repeat ($urandom_range(0, 6)) cfg_step();
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_running);
    traffic_stop = 1'b0;
  endtask

  // A write and a read of one address presented in the same cycle.
  task automatic same_cycle_access(logic [11:0] addr, logic [31:0] data);
    logic [1:0] expected_resp;
    logic [31:0] value;
    bit known;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    bit write_completed;
    bit read_completed;
    longint write_cycle;
    longint read_cycle;
    while (write_server_taken || read_server_taken) cfg_step();
    write_server_taken = 1'b1;
    read_server_taken = 1'b1;
    predict_write(addr, data, 4'hF, expected_resp, value, known);
    fork
      begin
        post_write(RAW, addr, data, 4'hF, 1'b1);
        write_resp = served_write_resp;
        write_completed = served_write_completed;
        write_cycle = last_aw_cycle;
      end
      begin
        post_read(RAW, addr, 1'b1);
        read_data = served_read_data;
        read_resp = served_read_resp;
        read_completed = served_read_completed;
        read_cycle = last_ar_cycle;
      end
    join
    check(write_completed && read_completed, $sformatf("same-cycle access to %03h did not complete", addr));
    check(write_cycle == read_cycle,
          $sformatf("write and read of %03h taken in cycles %0d and %0d", addr, write_cycle, read_cycle));
    check(write_resp === expected_resp, $sformatf("same-cycle write to %03h answered %0d", addr, write_resp));
    check(read_resp === OKAY && read_data === value,
          $sformatf("same-cycle read of %03h returned %08h (%0d), expected %08h", addr, read_data, read_resp, value));
    if (write_resp === OKAY && expected_resp === OKAY) apply_write(addr, value);
  endtask

  // SUSTAINED
  // Review finding 2: cell time at 24 rates while the next window bursts in.
  // The power window is the burst of window 2. It starts as the search of
  // window 0 ends and that of window 1 begins, so it also carries the last peak
  // search, the detection pass and the report beats of window 0.
  bit peak_report_watch = 1'b0;
  realtime peak_report_times[$];

  always @(posedge clk_core)
    if (peak_report_watch && r_valid && r_ready) peak_report_times.push_back($realtime);

  // The detection pass reaches cells 10 to 30 early in window 2's burst, so a
  // strong target there gives window 0 a report beat inside the power window
  // whatever the seed.
  function automatic target_queue_t early_target(target_queue_t targets);
    int cell_index;
    bit taken;
    do begin
      cell_index = int'($urandom_range(10, 30));
      taken = 1'b0;
      foreach (targets[t])
        if (targets[t].cell_index == cell_index) taken = 1'b1;
    end while (taken);
    targets.push_back(matched_target(cell_index, real'($urandom_range(13000, 15000)),
                                     real'($urandom_range(0, 150)) / 10.0,
                                     chirp_rate(int'($urandom_range(0, MAX_RATES - 1)), 0)));
    return targets;
  endfunction

  task automatic test_sustained();
    int measured;
    int nominal;
    int beats_inside;
    longint burst_start;
    longint search_end;
    longint first_report;
    longint cell_start;
    bit counted_before;
    logic [31:0] value;
    logic [31:0] window_count_at_end;
    target_queue_t targets;
    watchdog_cycles = lane_watchdog(900_000, MAX_RATES);
    program_rate_table(0);
    for (int window = 0; window < 3; window++) begin
      targets = random_targets(8, MAX_RATES, 0, 4000, 12000);
      if (window == 0) targets = early_target(targets);
      load_clutter_window(window, targets, 1'b0, mirror);
    end
    tx_limit = 3;
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_STATUS);

    // window 1 during cell 0 of window 0
    wait (tx_window >= 2);
    check(last_beat_cycle[1] - first_beat_cycle[1] == WINDOW_BEATS - 1,
          $sformatf("window 1 took %0d cycles to burst in", last_beat_cycle[1] - first_beat_cycle[1] + 1));
    core_wait(4);
    check(!s_ready, "s_ready high while both halves are full");
    peak_report_watch = 1'b1;

    // cell time of window 0
    wait (s_ready_rise_cycle > last_beat_cycle[1]);
    search_end = s_ready_rise_cycle;
    measured = int'((search_end - last_beat_cycle[0]) / 64);
    nominal = nominal_cell_cycles(MAX_RATES);
    $display("FIGURE cell_cycles %0d", measured);
    check(measured >= nominal && measured <= nominal + 1,
          $sformatf("measured %0d cycles a cell, expected %0d", measured, nominal));

    // power window
    wait (tx_window >= 3);
    burst_start = first_beat_cycle[2];
    $display("FIGURE peak_start_ns %0d", longint'($floor(first_beat_time[2])));
    $display("FIGURE peak_end_ns %0d", longint'($ceil(last_beat_time[2])));
    check(burst_start == search_end,
          $sformatf("window 2 began %0d cycles after s_ready rose", burst_start - search_end));
    check(last_beat_cycle[2] - burst_start == WINDOW_BEATS - 1,
          $sformatf("window 2 took %0d cycles to burst in", last_beat_cycle[2] - burst_start + 1));
    reg_read(ADDR_WINDOW_COUNT, window_count_at_end);

    // detection of window 0
    check_window_done(0, 1, nominal, nominal);
    peak_report_watch = 1'b0;
    beats_inside = 0;
    foreach (peak_report_times[i])
      if (peak_report_times[i] >= first_beat_time[2] && peak_report_times[i] <= last_beat_time[2])
        beats_inside++;
    first_report = (peak_report_times.size() > 0)
                   ? longint'((peak_report_times[0] - first_beat_time[2]) / period_ns) : -1;
    $display("peak window: cycles %0d to %0d, %0d of %0d report beats of window 0, the first %0d cycles in",
             burst_start, last_beat_cycle[2], beats_inside, peak_report_times.size(), first_report);
    $display("peak window: WINDOW_COUNT read %0d at its end", window_count_at_end);
    check(beats_inside > 0, "no report beat of window 0 inside the peak window");

    // first cell of window 1
    // A cell is counted in CELL_COUNT after its last kernel cycle, and
    // CELL_CYCLES then holds its length. The first read that finds 65 thus
    // bounds the cycle in which cell 0 of window 1 began.
    while (core_cycle < search_end + nominal - 100) core_wait(16);
    value = '0;
    counted_before = 1'b0;
    for (int i = 0; i < 100 && value < 65; i++) begin
      reg_read(ADDR_CELL_COUNT, value);
      if (value == 64) counted_before = 1'b1;
    end
    cell_start = core_cycle - burst_start;
    check(counted_before && value == 65, $sformatf("CELL_COUNT did not step from 64 to 65 (reads %0d)", value));
    reg_read(ADDR_CELL_CYCLES, value);
    check(value == 32'(nominal), $sformatf("CELL_CYCLES reads %0d after cell 0 of window 1", value));
    cell_start = cell_start - longint'(value);
    $display("peak window: window 1 began its search by cycle %0d of it", cell_start);
    check(cell_start <= 32,
          $sformatf("window 1 may have begun its search %0d cycles into the peak window", cell_start));
    report_config(mirror, 0, "sustained");
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [11:0] unmapped[8] = '{12'h030, 12'h034, 12'h0FC, 12'h160, 12'h164, 12'h200, 12'h7FC, 12'hFFC};
    logic [11:0] read_only[6] = '{ADDR_ID, ADDR_STATUS, ADDR_CELL_CYCLES, ADDR_CELL_COUNT, ADDR_WINDOW_COUNT,
                                  ADDR_DETECT_COUNT};
    logic [11:0] alias_bases[5] = '{ADDR_CTRL, ADDR_RATE_COUNT, ADDR_CFAR, ADDR_PMR, ADDR_RATE_TABLE};
    logic [31:0] alias_values[5] = '{32'h1, 32'h6, 32'h004D_0413, 32'h5B, 32'h1234_5678};
    logic [31:0] bad_cfar[6];
    watchdog_cycles = 100_000;

    // reset values
    check_all_registers();
    check_counters(0, 0, 0);
    reg_expect(ADDR_CELL_CYCLES, 32'h0);
    reg_check(ADDR_RATE_COUNT | 12'h3);
    reg_check(ADDR_CFAR | 12'h1);

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], $urandom);
    end
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    check_all_registers();
    check_counters(0, 0, 0);

    // addresses one bit away from a register
    foreach (alias_bases[i])
      for (int b = 2; b < 12; b++) begin
        reg_write(alias_bases[i] ^ (12'h1 << b), alias_values[i]);
        reg_check(alias_bases[i] ^ (12'h1 << b));
      end
    check_all_registers();
    reg_write(ADDR_ZOOM_START, 32'h0000_7FFF);
    reg_write(ADDR_ZOOM_STEP, 32'h0C8C_7F61);

    // reserved bits
    reg_write(ADDR_RATE_COUNT, 32'hFFFF_FFE5);
    reg_write(ADDR_PMR, 32'hFFFF_FF37);
    reg_write(ADDR_CFAR, 32'hFFC2_E8C4);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    check_all_registers();

    // values refused
    bad_cfar[0] = make_cfar(0, 1, 1, 48);
    bad_cfar[1] = make_cfar(9, 0, 1, 48);
    bad_cfar[2] = make_cfar(15, 0, 1, 48);
    bad_cfar[3] = make_cfar(4, 0, 0, 48);
    bad_cfar[4] = make_cfar(3, 1, 7, 48);
    bad_cfar[5] = make_cfar(8, 3, 17, 48);
    foreach (bad_cfar[i]) reg_write(ADDR_CFAR, bad_cfar[i]);
    reg_write(ADDR_CFAR, make_cfar(1, 3, 2, 200));
    reg_write(ADDR_CFAR, make_cfar(8, 0, 16, 1));
    reg_write(ADDR_RATE_COUNT, 32'd0);
    reg_write(ADDR_RATE_COUNT, 32'd25);
    reg_write(ADDR_RATE_COUNT, 32'd31);
    reg_write(ADDR_RATE_COUNT, 32'd1);
    reg_write(ADDR_RATE_COUNT, 32'd24);
    check_all_registers();

    // byte strobes, checks applied after merging
    reg_write(ADDR_PMR, 32'hAABB_CCDD, 4'b0001);
    reg_write(ADDR_PMR, 32'h1111_1111, 4'b0000);
    reg_write(ADDR_PMR, 32'h2222_2222, 4'b1110);
    reg_write(ADDR_CFAR, make_cfar(8, 2, 12, 48));
    reg_write(ADDR_CFAR, 32'h0099_0000, 4'b0100);
    reg_write(ADDR_CFAR, 32'h0000_0004, 4'b0001);
    reg_write(ADDR_CFAR, 32'h0000_0300, 4'b0010);
    reg_write(ADDR_CFAR, 32'h0000_0004, 4'b0001);
    reg_write(ADDR_RATE_COUNT, 32'h0000_0000, 4'b0010);
    reg_write(ADDR_RATE_COUNT, 32'h0000_0000, 4'b0001);
    reg_write(table_addr(5), 32'h1234_5678, 4'b0011);
    reg_write(table_addr(5), 32'h9ABC_DEF0, 4'b1000);
    reg_write(ADDR_ZOOM_START, 32'h5555_AAAA, 4'b0110);
    reg_write(ADDR_CTRL, 32'h0000_0002, 4'b0010);
    check_all_registers();
    reg_write(ADDR_ZOOM_START, 32'h0000_7FFF);

    // back-to-back accesses on both channels at once
    fork
      for (int r = 0; r < MAX_RATES; r++) reg_write(table_addr(r), phasor(chirp_rate(r, 3)));
      for (int i = 0; i < MAX_RATES; i++) reg_check(ADDR_PMR);
    join
    for (int r = 0; r < MAX_RATES; r++) reg_check(table_addr(r));

    // one address written and read in the same cycle
    same_cycle_access(ADDR_PMR, 32'h0000_005A);
    same_cycle_access(ADDR_RATE_COUNT, 32'h0000_0000);
    same_cycle_access(table_addr(7), 32'h1357_2468);
    same_cycle_access(ADDR_CFAR, make_cfar(5, 1, 10, 64));

    // response channels held low and random
    for (int mode = READY_LOW; mode <= READY_RANDOM; mode++) begin
      bready_mode = mode;
      rready_mode = mode;
      reg_write(ADDR_PMR, 32'(8'h20 + mode));
      reg_check(ADDR_PMR);
      same_cycle_access(ADDR_PMR, 32'(8'h30 + mode));
      reg_write(ADDR_STATUS, 32'h1);
      reg_check(12'h400);
    end
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;

    // kernel registers refused while running, thresholds accepted
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_ZOOM_START, 32'h1111_2222);
    reg_write(ADDR_ZOOM_STEP, 32'h3333_4444);
    reg_write(table_addr(0), 32'h5555_6666);
    reg_write(table_addr(23), 32'h7777_0000);
    same_cycle_access(table_addr(1), 32'h0101_0101);
    write_thresholds(7, make_cfar(6, 1, 11, 99), 8'h51);
    check_all_registers();

    // CLR_STATS leaves RUN set; with no window begun the drain is immediate
    reg_write(ADDR_CTRL, 32'h3);
    reg_check(ADDR_CTRL);
    check_counters(0, 0, 0);
    stop_engine();
    reg_write(ADDR_ZOOM_STEP, 32'h0C8C_7F61);
    reg_write(table_addr(0), 32'h0000_7FFF);
    reg_write(ADDR_ZOOM_START, 32'h0000_7FFF);
    check_all_registers();
  endtask

  // THRESHOLDS IN MID-WINDOW
  // Review finding 7: rate count and thresholds written while a window is searched.
  task automatic midwindow_writes(tdp_config_t config_value);
    reg_check(ADDR_STATUS);
    write_thresholds(int'(config_value.rate_count), config_value.cfar, config_value.pmr);
    reg_check(ADDR_RATE_COUNT);
    reg_check(ADDR_CFAR);
    reg_check(ADDR_PMR);
    reg_write(table_addr(3), 32'h0123_4567);
    reg_write(ADDR_ZOOM_STEP, 32'h0000_0000);
    reg_check(table_addr(3));
    reg_check(ADDR_ZOOM_STEP);
  endtask

  // Window 1 is fully received before the thresholds for it are written in
  // the middle of the search of window 0. A third set written during the
  // search of window 1 must not reach it.
  task automatic test_midwindow();
    tdp_config_t plan[3];
    logic [63:0] beats[WINDOW_BEATS];
    report_queue_t planned_reports;
    report_queue_t other_reports;
    report_queue_t late_reports;
    int low;
    int high;
    bit sensitive;
    watchdog_cycles = lane_watchdog(330_000, 4);
    program_rate_table(1);
    plan[0] = planned_config(1, make_cfar(8, 2, 12, 32), 8'h30);
    plan[1] = planned_config(4, make_cfar(4, 1, 6, 80), 8'h60);
    plan[2] = planned_config(1, make_cfar(2, 3, 1, 24), 8'h20);

    // each window must score differently under the configurations it must not use
    for (int window = 0; window < 2; window++) begin
      sensitive = 1'b0;
      for (int attempt = 0; attempt < 6 && !sensitive; attempt++) begin
        clutter_window(2000, 2500, random_targets(10, 4, 1, 1500, 12000), beats);
        window_reports(beats, plan[window], 1'b0, planned_reports);
        window_reports(beats, plan[1 - window], 1'b0, other_reports);
        window_reports(beats, plan[2], 1'b0, late_reports);
        sensitive = planned_reports != other_reports && (window == 0 || planned_reports != late_reports);
      end
      check(sensitive, $sformatf("bench: window %0d scores the same under other configurations", window));
      load_window(window, beats, 1'b1, plan[window]);
    end

    write_thresholds(1, plan[0].cfar, plan[0].pmr);
    tx_limit = 2;
    reg_write(ADDR_CTRL, 32'h1);
    low = nominal_cell_cycles(1);
    high = nominal_cell_cycles(4);

    // in the middle of the search of window 0
    wait (tx_window >= 2);
    core_wait(30000);
    midwindow_writes(plan[1]);
    check_window_done(0, 1, low, high);
    report_config(plan[0], 0, "midwindow");

    // during the search of window 1
    core_wait(20000);
    midwindow_writes(plan[2]);
    check_window_done(1, 2, low, high);
    report_config(plan[1], 1, "midwindow");
    stop_engine();
    check_counters(128, 2, detects_since_clear);
  endtask

  // RATE TABLE PORT
  // The search fetches the phasors of each pass over the read port of the
  // rate table, and a register read waits for it. The longest wait comes
  // when a write goes first and the fetch follows, so each trial pairs a
  // rate-table read with a PMR write, taken together or the write a cycle
  // later. One trial falls in each cell, and the trials step by a cycle of
  // clk_cfg through the 60 cycles around the start of a cell.
  //
  // With two lanes these trials cannot catch a slave that reloads read_addr
  // in every cycle except that of the handshake (the inverted enable at
  // read_addr in tdp_axil_slave, a survivor of the sign-off draw). The
  // master may change cfg_araddr only after the handshake, so the changed
  // address reaches the register file two clk_cfg cycles later, after the
  // fourth clk_core edge that can carry out the read. A write and the fetch
  // of two lanes hold the read for at most three of those edges. No master
  // that keeps to the protocol sees it. With three lanes the fetch holds the
  // read for a fourth edge, and these trials catch it, as does the AXI
  // traffic of test=backpressure.
  localparam int TABLE_TRIALS = 60;
  localparam int TABLE_OFFSET = -30;

  task automatic read_with_write(logic [11:0] read_addr, int write_delay);
    while (write_server_taken || read_server_taken) cfg_step();
    write_server_taken = 1'b1;
    read_server_taken = 1'b1;
    fork
      begin
        repeat (write_delay) cfg_step();
        post_write(CHECKED, ADDR_PMR, 32'(mirror.pmr), 4'hF, 1'b1);
      end
      post_read(CHECKED, read_addr, 1'b1);
    join
    check(last_aw_cycle - last_ar_cycle == longint'(write_delay),
          $sformatf("bench: write taken %0d cycles after the read, planned %0d", last_aw_cycle - last_ar_cycle,
                    write_delay));
  endtask

  task automatic table_port_trials(int window, int cell_cycles);
    longint target;
    while (tx_window <= window) core_wait(16);
    for (int trial = 0; trial < TABLE_TRIALS; trial++) begin
      target = last_beat_cycle[window % SLOTS] + longint'(cell_cycles) * (trial + 1) + TABLE_OFFSET
               + 2 * (trial / 2);
      while (core_cycle < target) cfg_step();
      read_with_write(table_addr(trial % MAX_RATES), trial % 2);
    end
  endtask

  // RATE COUNTS
  // Review finding 5: plane writes at one rate and at an odd count; 24 rates are
  // covered by the sustained run. With two or three lanes the odd count ends
  // on a pass that leaves a lane idle, so three lanes take five rates.
  task automatic test_rates();
    int odd_rates;
    int nominal;
    odd_rates = (lanes == 3) ? 5 : 3;
    watchdog_cycles = lane_watchdog(300_000, odd_rates);
    program_rate_table(4);
    write_thresholds(1, make_cfar(8, 2, 12, 40), 8'h38);
    load_clutter_window(0, random_targets(6, 1, 4, 3000, 12000), 1'b0, mirror);
    tx_limit = 1;
    reg_write(ADDR_CTRL, 32'h1);
    nominal = nominal_cell_cycles(1);
    table_port_trials(0, nominal);
    check_window_done(0, 1, nominal, nominal);
    report_config(mirror, 0, "rates");
    stop_engine();
    check_counters(64, 1, detects_since_clear);

    // CLR_STATS clears the counters but not CELL_CYCLES
    reg_write(ADDR_CTRL, 32'h2);
    reg_check(ADDR_CTRL);
    check_counters(0, 0, 0);
    reg_expect(ADDR_CELL_CYCLES, 32'(nominal));

    // a new rate table and zoom need the engine stopped
    program_rate_table(5);
    reg_write(ADDR_ZOOM_START, phasor(0.05));
    reg_write(ADDR_ZOOM_STEP, phasor(2.0 * PI / 96.0));
    write_thresholds(odd_rates, make_cfar(8, 2, 12, 40), 8'h38);
    load_clutter_window(1, random_targets(8, odd_rates, 5, 3000, 12000), 1'b0, mirror);
    tx_limit = 2;
    reg_write(ADDR_CTRL, 32'h1);
    nominal = nominal_cell_cycles(odd_rates);
    check_window_done(1, 1, nominal, nominal);
    report_config(mirror, 1, "rates");
    stop_engine();
    check_counters(64, 1, detects_since_clear);
  endtask

  // BACKPRESSURE
  // Review finding 1: every report and AXI response transfers exactly once with
  // ready held high, held low for long stretches and random.
  task automatic axi_traffic();
    int count;
    traffic_running = 1'b1;
    count = 0;
    while (!traffic_stop) begin
      bready_mode = (count / 16) % 3;
      rready_mode = (count / 16 + 1) % 3;
      case ($urandom_range(0, 4))
        0: reg_write(ADDR_PMR, 32'(mirror.pmr));
        1: reg_write(table_addr(int'($urandom_range(0, MAX_RATES - 1))), $urandom);
        2: same_cycle_access(ADDR_PMR, 32'(mirror.pmr));
        default: reg_check(named_registers[$urandom_range(0, 11)]);
      endcase
      repeat ($urandom_range(0, 12)) cfg_step();
      count++;
    end
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    traffic_running = 1'b0;
  endtask

  // Two rates keep both lanes and both plane-store queues busy while the
  // stalled reports of window 0 hold the search of window 1 for random
  // stretches.
  //
  // Two survivors of the sign-off draw cannot be seen at the ports by any
  // test. In the first, the slot register of tdp_search_ctrl also loads while a
  // stall holds the issue. A lane reads slot only in the cycle after an
  // issue, when slot is loaded either way. In the second, bit 1 of the read
  // pointer of the second plane-store queue is inverted at its flop output,
  // so that bit toggles in every cycle. The drain turn also toggles in every cycle
  // and is cleared by the same reset. So the pointer is right in exactly the
  // cycles in which that queue may be read.
  task automatic test_backpressure();
    int nominal;
    int expected_total;
    watchdog_cycles = lane_watchdog(300_000, 2);
    program_rate_table(6);
    write_thresholds(2, make_cfar(8, 2, 12, 0), 8'h00);
    for (int window = 0; window < 2; window++)
      load_clutter_window(window, random_targets(4, 2, 6, 3000, 9000), 1'b0, mirror);
    set_pacing(0, 0, 0, 0, READY_MIXED);
    set_pacing(1, 40, 300, 2500, READY_MIXED);
    tx_limit = 2;
    reg_write(ADDR_CTRL, 32'h1);
    fork
      axi_traffic();
    join_none
    nominal = nominal_cell_cycles(2);
    check_window_done(0, 1, nominal, 65535);
    check_window_done(1, 2, nominal, 65535);
    stop_traffic();
    stop_engine();
    expected_total = window_report_count[0] + window_report_count[1];
    check(reports_received == expected_total, $sformatf("%0d reports received, %0d expected", reports_received,
                                                        expected_total));
    check(expected_total == 128, $sformatf("bench: only %0d reports to stall", expected_total));
    check_counters(128, 2, detects_since_clear);
    $display("backpressure: %0d reports, %0d writes, %0d reads", reports_received, writes_done, reads_done);
  endtask

  // THRESHOLD EDGE CASES
  // Detection with outside reference positions counted as a given value,
  // used to show that a window tells 65535 from other choices.
  function automatic bit detected_with_outside(input logic [63:0] words[CELLS], input int cell_index,
                                               input logic [31:0] cfar, input logic [7:0] pmr, input int outside);
    int values[$];
    int position;
    int level;
    for (int i = 1; i <= cfar_nref(cfar); i++) begin
      position = cell_index - cfar_guard(cfar) - i;
      values.push_back((position >= 0) ? word_peak(words[position]) : outside);
      position = cell_index + cfar_guard(cfar) + i;
      values.push_back((position < CELLS) ? word_peak(words[position]) : outside);
    end
    values.sort();
    level = values[cfar_rank(cfar) - 1];
    return (16 * word_peak(words[cell_index]) > cfar_scale(cfar) * level)
        && (16 * word_peak(words[cell_index]) > int'(pmr) * word_mean(words[cell_index]));
  endfunction

  // Cells 62 and 63 hold the same samples, so with one reference cell and
  // rank 1 cell 63 sees its own peak and SCALE 1.0 gives equality. The
  // target in cell 1 is scaled until 16 peak is a multiple of its mean.
  task automatic build_equality_window(input tdp_config_t config_value, output logic [63:0] beats[WINDOW_BEATS],
                                       output logic [7:0] pmr_value);
    int kernel_re[KERNEL_SIZE];
    int kernel_im[KERNEL_SIZE];
    logic [63:0] words[CELLS];
    int x_re[PULSES];
    int x_im[PULSES];
    int noise_re[PULSES];
    int noise_im[PULSES];
    int plane[PLANE_SIZE];
    target_queue_t targets;
    target_t target;
    logic [63:0] word;
    int peak_a;
    int mean_a;
    int level_b;
    bit found;
    found = 1'b0;
    pmr_value = 8'h10;
    build_kernel(config_value, kernel_re, kernel_im);
    for (int attempt = 0; attempt < 10 && !found; attempt++) begin
      targets = {};
      targets.push_back(matched_target(0, 14000.0, 2.0, chirp_rate(0, 2)));
      targets.push_back(matched_target(63, 9000.0, 5.0, chirp_rate(0, 2)));
      targets.push_back(matched_target(30, 7000.0, 9.0, chirp_rate(0, 2)));
      clutter_window(2000, 3000, targets, beats);
      copy_cell(beats, 63, 62);
      window_words(beats, config_value, words);
      peak_a = word_peak(words[63]);
      mean_a = word_mean(words[63]);
      level_b = (word_peak(words[0]) < word_peak(words[2])) ? word_peak(words[0]) : word_peak(words[2]);
      for (int n = 0; n < PULSES; n++) begin
        noise_re[n] = round_real(2000.0 * (2.0 * uniform() - 1.0));
        noise_im[n] = round_real(2000.0 * (2.0 * uniform() - 1.0));
      end
      target = matched_target(1, 0.0, 11.0, chirp_rate(0, 2));
      for (int amplitude = 2500; amplitude < 12000 && !found && mean_a > 0; amplitude += 3) begin
        target.amplitude = real'(amplitude);
        for (int n = 0; n < PULSES; n++) begin
          x_re[n] = clip16(noise_re[n] + round_real(target_re(target, n)));
          x_im[n] = clip16(noise_im[n] + round_real(target_im(target, n)));
        end
        cell_plane(x_re, x_im, kernel_re, kernel_im, 1, plane);
        word = plane_word(plane, 1);
        if (word_mean(word) > 0 && (16 * word_peak(word)) % word_mean(word) == 0
            && 16 * word_peak(word) / word_mean(word) >= 16 && 16 * word_peak(word) / word_mean(word) <= 255
            && 16 * peak_a > (16 * word_peak(word) / word_mean(word)) * mean_a && word_peak(word) > level_b) begin
          found = 1'b1;
          pmr_value = 8'(16 * word_peak(word) / word_mean(word));
          for (int n = 0; n < PULSES; n++) beats[n * 32][63:32] = sample_word(x_re[n], x_im[n]);
        end
      end
    end
    check(found, "bench: no equality case found for the peak-to-mean test");
  endtask

  // Window 0 covers NREF 8, GUARD 3 and RANK 2 NREF with targets at both
  // edges; window 1 covers NREF 1, GUARD 0 and RANK 1 with both equalities.
  task automatic test_threshold();
    tdp_config_t plan[2];
    logic [63:0] beats[WINDOW_BEATS];
    logic [63:0] words[CELLS];
    target_queue_t targets;
    logic [7:0] pmr_value;
    int edge_cells[4] = '{0, 1, 62, 63};
    int telling;
    int nominal;
    watchdog_cycles = 260_000;
    program_rate_table(2);
    plan[0] = planned_config(1, make_cfar(8, 3, 16, 8), 8'h20);
    plan[1] = planned_config(1, make_cfar(1, 0, 1, 16), 8'h10);

    // targets at both edges
    targets = random_targets(3, 1, 2, 3000, 10000);
    foreach (targets[t]) targets[t].cell_index = 20 + 10 * t;
    targets.push_back(matched_target(0, 16000.0, 3.0, chirp_rate(0, 2)));
    targets.push_back(matched_target(1, 5000.0, 7.0, chirp_rate(0, 2)));
    targets.push_back(matched_target(62, 9000.0, 12.0, chirp_rate(0, 2)));
    targets.push_back(matched_target(63, 6000.0, 1.0, chirp_rate(0, 2)));
    clutter_window(2000, 2500, targets, beats);
    load_window(0, beats, 1'b1, plan[0]);

    // equality of both tests detects nothing
    build_equality_window(plan[1], beats, pmr_value);
    plan[1].pmr = pmr_value;
    load_window(1, beats, 1'b1, plan[1]);
    window_words(beats, plan[1], words);
    check(16 * word_peak(words[63]) == cfar_scale(plan[1].cfar) * reference_level(words, 63, plan[1].cfar)
          && !cell_detected(words, 63, plan[1].cfar, plan[1].pmr)
          && cell_detected(words, 63, make_cfar(1, 0, 1, 15), plan[1].pmr),
          "bench: cell 63 is not a SCALE equality case");
    check(16 * word_peak(words[1]) == int'(plan[1].pmr) * word_mean(words[1])
          && !cell_detected(words, 1, plan[1].cfar, plan[1].pmr)
          && cell_detected(words, 1, plan[1].cfar, plan[1].pmr - 8'd1),
          "bench: cell 1 is not a PMR equality case");
    $display("threshold: cell 63 has 16 peak = SCALE X = %0d, cell 1 has 16 peak = PMR mean = %0d (PMR %0d)",
             16 * word_peak(words[63]), 16 * word_peak(words[1]), plan[1].pmr);

    // the windows must tell outside positions at 65535 from outside positions at 0
    telling = 0;
    for (int window = 0; window < 2; window++) begin
      window_words(window_beats[window], plan[window], words);
      foreach (edge_cells[i])
        if (detected_with_outside(words, edge_cells[i], plan[window].cfar, plan[window].pmr, 0)
            != cell_detected(words, edge_cells[i], plan[window].cfar, plan[window].pmr))
          telling++;
    end
    check(telling > 0, "bench: no edge cell depends on outside positions counting as 65535");

    write_thresholds(1, plan[0].cfar, plan[0].pmr);
    tx_limit = 2;
    reg_write(ADDR_CTRL, 32'h1);
    fork
      write_planned_configs(1, 1, 256);
    join_none
    nominal = nominal_cell_cycles(1);
    for (int window = 0; window < 2; window++) begin
      check_window_done(window, window + 1, nominal, nominal);
      report_config(plan[window], window, "threshold");
    end
    stop_engine();
    check_counters(128, 2, detects_since_clear);
    $display("threshold: %0d edge-cell outcomes depend on outside positions counting as 65535", telling);
  endtask

  // CORE RESET
  // Review finding 6: rst_core_n alone in mid-window, during reports and during an
  // access, then a restart that must take beat 0 of a new window.
  task automatic test_reset_core();
    logic [1:0] write_resp;
    bit write_completed;
    bit write_finished;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    bit read_completed;
    bit read_finished;
    logic [31:0] value;
    int handshakes_before;
    int window;
    int nominal;
    watchdog_cycles = 250_000;
    program_rate_table(7);
    write_thresholds(1, make_cfar(8, 2, 12, 16), 8'h10);
    for (int w = 0; w < 3; w++) load_clutter_window(w, random_targets(10, 1, 7, 3000, 12000), 1'b0, mirror);
    set_pacing(2, 75, 0, 0, READY_HIGH);
    tx_limit = 3;
    reg_write(ADDR_CTRL, 32'h1);

    // stall the reports of window 0 while window 2 comes in
    wait (reports_received >= 2);
    report_ready_override = READY_HELD_LOW;
    wait (tx_window == 2 && tx_beat >= 700);
    check(expected_reports.size() > 0, "bench: no report left to cut off");

    // reset with a write in flight and a read offered during the reset
    handshakes_before = aw_handshakes;
    write_finished = 1'b0;
    fork
      begin
        axi_write(ADDR_PMR, 32'h55, 4'hF, write_resp, write_completed);
        write_finished = 1'b1;
      end
    join_none
    while (aw_handshakes == handshakes_before) cfg_step();
    core_step();
    rst_core_n = 1'b0;
    mirror_reset();
    report_ready_override = READY_HIGH;
    repeat (12) core_step();
    read_finished = 1'b0;
    fork
      begin
        axi_read(ADDR_RATE_COUNT, read_data, read_resp, read_completed);
        read_finished = 1'b1;
      end
    join_none
    repeat (28) core_step();
    rst_core_n = 1'b1;
    while (!(write_finished && read_finished)) cfg_step();
    check(write_completed, "write cut by rst_core_n got no response");
    reg_read(ADDR_PMR, value);
    check((write_resp === SLVERR && value == 32'h40) || (write_resp === OKAY && (value == 32'h40 || value == 32'h55)),
          $sformatf("write cut by rst_core_n answered %0d and left PMR %08h", write_resp, value));
    mirror.pmr = value[7:0];
    check(read_completed && read_resp === OKAY && read_data == 32'd24,
          $sformatf("read offered during rst_core_n returned %08h (%0d)", read_data, read_resp));
    check_all_registers();
    check_counters(0, 0, 0);
    reg_expect(ADDR_CELL_CYCLES, 32'h0);

    // accesses offered in the first cycle after a reset
    core_step();
    rst_core_n = 1'b0;
    repeat (20) core_step();
    window = tx_window;
    load_clutter_window(window, random_targets(8, 1, 7, 3000, 12000), 1'b0, mirror);
    tx_limit = window + 1;
    rst_core_n = 1'b1;
    mirror_reset();
    reg_write(ADDR_RATE_COUNT, 32'd1);
    program_rate_table(7);
    write_thresholds(1, make_cfar(8, 2, 12, 24), 8'h20);
    core_wait(200);
    check(tx_beat == 0 && tx_window == window, "beat taken before the restart");
    check(s_valid, "bench: no beat offered after the reset");

    // restart from beat 0
    reg_write(ADDR_CTRL, 32'h1);
    nominal = nominal_cell_cycles(1);
    check_window_done(window, 1, nominal, nominal);
    report_config(mirror, window, "reset_core");
    stop_engine();
    check_counters(64, 1, detects_since_clear);
  endtask

  // CONFIGURATION RESET
  task automatic test_reset_cfg();
    logic [1:0] resp;
    bit completed;
    bit finished;
    logic [31:0] data;
    logic [31:0] old_cfar;
    logic [31:0] new_cfar;
    longint beats_before;
    int handshakes_before;
    int nominal;
    watchdog_cycles = 150_000;
    program_rate_table(8);
    write_thresholds(1, make_cfar(8, 2, 12, 24), 8'h18);
    load_clutter_window(0, random_targets(8, 1, 8, 3000, 12000), 1'b1, mirror);
    set_pacing(0, 40, 0, 0, READY_LOW);
    tx_limit = 1;
    reg_write(ADDR_CTRL, 32'h1);

    // during streaming, with a read in flight
    wait (tx_window == 0 && tx_beat >= 400);
    beats_before = beats_accepted;
    handshakes_before = ar_handshakes;
    finished = 1'b0;
    fork
      begin
        axi_read(ADDR_STATUS, data, resp, completed);
        finished = 1'b1;
      end
    join_none
    while (ar_handshakes == handshakes_before) cfg_step();
    cfg_reset_pulse(6);
    reg_check(ADDR_PMR);
    while (!finished) cfg_step();
    check(!completed || (resp === OKAY && data == 32'h1), "read cut by rst_cfg_n returned a wrong response");
    check(beats_accepted > beats_before, "sample stream stopped during rst_cfg_n");
    check_all_registers();

    // during the search, a write of four bytes cut by the reset
    wait (tx_window >= 1);
    core_wait(2000);
    old_cfar = mirror.cfar;
    new_cfar = make_cfar(6, 3, 9, 8'hA5);
    handshakes_before = aw_handshakes;
    finished = 1'b0;
    fork
      begin
        axi_write(ADDR_CFAR, new_cfar, 4'hF, resp, completed);
        finished = 1'b1;
      end
    join_none
    while (aw_handshakes == handshakes_before) cfg_step();
    cfg_step();
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_read(ADDR_CFAR, data);
    while (!finished) cfg_step();
    check(data == old_cfar || data == new_cfar, $sformatf("write cut by rst_cfg_n left CFAR %08h", data));
    check(!completed || (resp === OKAY && data == new_cfar), "answered write cut by rst_cfg_n was not carried out");
    $display("reset_cfg: write cut by the reset was %s", (data == new_cfar) ? "carried out" : "dropped");
    mirror.cfar = data;
    check_all_registers();

    // during the reports of window 0, a read cut at once
    wait (reports_received >= 1);
    handshakes_before = ar_handshakes;
    finished = 1'b0;
    fork
      begin
        axi_read(ADDR_PMR, data, resp, completed);
        finished = 1'b1;
      end
    join_none
    while (ar_handshakes == handshakes_before) cfg_step();
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_check(ADDR_STATUS);
    while (!finished) cfg_step();
    check(!completed || (resp === OKAY && data == 32'(mirror.pmr)), "read cut by rst_cfg_n returned a wrong response");

    nominal = nominal_cell_cycles(1);
    check_window_done(0, 1, nominal, nominal);
    report_config(window_config[0], 0, "reset_cfg");
    stop_engine();
    check_counters(64, 1, detects_since_clear);

    // accesses cut before their handshake, with the readies low and then high
    set_pmr(8'h11);
    for (int ready = 0; ready <= 1; ready++) begin
      cut_access(1'b1, ADDR_PMR, 32'h40 + 32'(ready), ready, 1'b0);
      reg_check(ADDR_PMR);
      cut_access(1'b1, ADDR_CTRL, 32'h1, ready, 1'b0);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_CTRL);
      cut_access(1'b0, ADDR_ID, 32'h0, ready, 1'b0);
      reg_check(ADDR_PMR);
    end

    // a master that keeps its valids over the first reset edge
    cut_access(1'b1, ADDR_PMR, 32'h42, 1'b1, 1'b1);
    reg_check(ADDR_PMR);
    cut_access(1'b1, ADDR_CTRL, 32'h1, 1'b1, 1'b1);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    check_all_registers();
    check_counters(64, 1, detects_since_clear);
  endtask

  // A master reset together with the slave drops its valids as rst_cfg_n
  // falls (AXI clock and reset rules), so no handshake takes place and the
  // access must leave no trace. The cut comes one clk_cfg cycle after the
  // valids rise, while the readies are still low, or just after the readies
  // rise. With hold_valids the master breaks that rule and keeps its valids
  // over the first edge that samples the reset, where the readies are still
  // high; the slave is in reset then and must not take the access either.
  task automatic cut_access(bit write, logic [11:0] addr, logic [31:0] data, bit after_ready, bit hold_valids);
    int handshakes_before;
    int responses_before;
    int waited;
    while (write_server_taken || read_server_taken) cfg_step();
    write_server_taken = 1'b1;
    read_server_taken = 1'b1;
    handshakes_before = aw_handshakes + ar_handshakes;
    responses_before = b_transfers + r_transfers;

    // offer
    if (write) begin
      cfg_awaddr = addr;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
    end
    else begin
      cfg_araddr = addr;
      cfg_arvalid = 1'b1;
    end
    cfg_step();
    waited = 0;
    while (after_ready && !(cfg_awready || cfg_arready) && waited < 20) begin
      cfg_step();
      waited++;
    end
    check((cfg_awready || cfg_arready) == after_ready,
          $sformatf("bench: ready %0d when the access to %03h is cut", cfg_awready || cfg_arready, addr));

    // master and slave reset together
    rst_cfg_n = 1'b0;
    if (hold_valids) cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    repeat (CFG_RESET_CYCLES - int'(hold_valids)) cfg_step();
    rst_cfg_n = 1'b1;
    cfg_awaddr = 12'($urandom);
    cfg_wdata = $urandom;
    cfg_araddr = 12'($urandom);
    if (!hold_valids)
      check(aw_handshakes + ar_handshakes == handshakes_before,
            $sformatf("bench: handshake on the access to %03h cut by rst_cfg_n", addr));
    write_server_taken = 1'b0;
    read_server_taken = 1'b0;

    // no late response
    repeat (16) cfg_step();
    check(b_transfers + r_transfers == responses_before,
          $sformatf("%s of %03h cut before its handshake got a response", write ? "write" : "read", addr));
  endtask

  // MINIMUM RESETS
  task automatic check_after_core_reset();
    check_all_registers();
    check_counters(0, 0, 0);
    reg_expect(ADDR_CELL_CYCLES, 32'h0);
  endtask

  task automatic start_random_window(int window);
    load_clutter_window(window, random_targets(6, 1, 9, 3000, 12000), 1'b0, mirror);
    set_pacing(window, int'($urandom_range(0, 60)), 400, int'($urandom_range(50, 800)), READY_RANDOM);
    tx_limit = window + 1;
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Each reset at its minimum length from a random state: rst_core_n alone,
  // then both overlapping, then rst_cfg_n alone while the window that checks
  // the block after the resets runs.
  task automatic test_reset_min();
    int window;
    int nominal;
    watchdog_cycles = 150_000;
    nominal = nominal_cell_cycles(1);

    // rst_core_n alone
    program_rate_table(9);
    write_thresholds(1, make_cfar(8, 2, 12, 40), 8'h30);
    start_random_window(0);
    fork
      random_reads();
    join_none
    core_wait($urandom_range(300, 6000));
    stop_traffic();
    core_reset_pulse(CORE_RESET_CYCLES);
    mirror_reset();
    check_after_core_reset();

    // both together, overlapping in either order
    program_rate_table(9);
    start_random_window(tx_window);
    fork
      random_reads();
    join_none
    core_wait($urandom_range(300, 6000));
    stop_traffic();
    cfg_step();
    if ($urandom_range(0, 1) == 0)
      fork
        cfg_reset_pulse(CFG_RESET_CYCLES);
        begin
          repeat ($urandom_range(0, 3)) core_step();
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
    else
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          repeat ($urandom_range(1, 3)) cfg_step();
          cfg_reset_pulse(CFG_RESET_CYCLES);
        end
      join
    mirror_reset();
    check_after_core_reset();

    // rst_cfg_n alone while a window runs, which is then scored
    program_rate_table(9);
    write_thresholds(1, make_cfar(8, 2, 12, 40), 8'h30);
    window = tx_window;
    start_random_window(window);
    fork
      random_reads();
    join_none
    core_wait($urandom_range(300, 30000));
    cfg_step();
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_check(ADDR_PMR);
    stop_traffic();
    check_all_registers();
    check_window_done(window, 1, nominal, nominal);
    report_config(mirror, window, "reset_min");
    stop_engine();
    check_counters(64, 1, detects_since_clear);
  endtask

  // RESETS ACROSS A REGISTER ACCESS
  localparam int CUT_BY_CFG = 0;
  localparam int CUT_BY_CORE = 1;
  localparam int CUT_BY_BOTH = 2;
  int outcome_done = 0;
  int outcome_dropped = 0;
  int outcome_refused = 0;

  task automatic set_pmr(logic [7:0] value);
    if (mirror.pmr != value) reg_write(ADDR_PMR, 32'(value));
  endtask

  task automatic xfer_write(int offset, int mode);
    logic [1:0] resp;
    bit completed;
    bit finished;
    logic [31:0] value;
    int handshakes_before;
    set_pmr(8'h11);
    handshakes_before = aw_handshakes;
    finished = 1'b0;
    fork
      begin
        axi_write(ADDR_PMR, 32'h66, 4'hF, resp, completed);
        finished = 1'b1;
      end
    join_none
    while (aw_handshakes == handshakes_before) cfg_step();
    repeat (offset) cfg_step();
    if (mode == CUT_BY_CFG) begin
      cfg_reset_pulse(CFG_RESET_CYCLES);
      reg_read(ADDR_PMR, value);
      while (!finished) cfg_step();
      check(value == 32'h11 || value == 32'h66,
            $sformatf("offset %0d: write cut by rst_cfg_n left PMR %08h", offset, value));
      check(!completed || (resp === OKAY && value == 32'h66),
            $sformatf("offset %0d: answered write cut by rst_cfg_n left PMR %08h", offset, value));
    end
    else if (mode == CUT_BY_BOTH) begin
      fork
        cfg_reset_pulse(CFG_RESET_CYCLES);
        core_reset_pulse(CORE_RESET_CYCLES);
      join
      mirror_reset();
      reg_read(ADDR_PMR, value);
      while (!finished) cfg_step();
      check(!completed || resp === OKAY, $sformatf("offset %0d: write cut by both resets answered %0d", offset, resp));
      reg_read(ADDR_PMR, value);
      check(value == 32'h40 || value == 32'h66,
            $sformatf("offset %0d: write cut by both resets left PMR %08h", offset, value));
      reg_check(ADDR_STATUS);
    end
    else begin
      core_reset_pulse(CORE_RESET_CYCLES);
      mirror_reset();
      reg_read(ADDR_PMR, value);
      check(value == 32'h40 || value == 32'h66,
            $sformatf("offset %0d: PMR reads %08h after rst_core_n", offset, value));
      while (!finished) cfg_step();
      check(completed, $sformatf("offset %0d: write cut by rst_core_n got no response", offset));
      reg_read(ADDR_PMR, value);
      check((resp === SLVERR && value == 32'h40) || (resp === OKAY && (value == 32'h40 || value == 32'h66)),
            $sformatf("offset %0d: write cut by rst_core_n answered %0d and left PMR %08h", offset, resp, value));
      reg_check(ADDR_STATUS);
    end
    if (completed && resp === SLVERR) outcome_refused++;
    else if (value == 32'h66) outcome_done++;
    else outcome_dropped++;
    mirror.pmr = value[7:0];
    reg_write(ADDR_PMR, 32'h22);
    reg_check(ADDR_PMR);
  endtask

  task automatic xfer_read(int offset, int mode);
    logic [1:0] resp;
    bit completed;
    bit finished;
    logic [31:0] data;
    int handshakes_before;
    set_pmr(8'h11);
    handshakes_before = ar_handshakes;
    finished = 1'b0;
    fork
      begin
        axi_read(ADDR_PMR, data, resp, completed);
        finished = 1'b1;
      end
    join_none
    while (ar_handshakes == handshakes_before) cfg_step();
    repeat (offset) cfg_step();
    if (mode == CUT_BY_CFG) begin
      cfg_reset_pulse(CFG_RESET_CYCLES);
      reg_write(ADDR_CFAR, make_cfar(7, 1, 3, 33));
      while (!finished) cfg_step();
      check(!completed || (resp === OKAY && data == 32'h11),
            $sformatf("offset %0d: read cut by rst_cfg_n returned %08h (%0d)", offset, data, resp));
      reg_check(ADDR_PMR);
    end
    else if (mode == CUT_BY_BOTH) begin
      fork
        cfg_reset_pulse(CFG_RESET_CYCLES);
        core_reset_pulse(CORE_RESET_CYCLES);
      join
      mirror_reset();
      reg_write(ADDR_CFAR, make_cfar(7, 1, 3, 33));
      while (!finished) cfg_step();
      check(!completed || resp === SLVERR || (resp === OKAY && (data == 32'h11 || data == 32'h40)),
            $sformatf("offset %0d: read cut by both resets returned %08h (%0d)", offset, data, resp));
      reg_check(ADDR_PMR);
      reg_check(ADDR_STATUS);
    end
    else begin
      core_reset_pulse(CORE_RESET_CYCLES);
      mirror_reset();
      reg_write(ADDR_CFAR, make_cfar(7, 1, 3, 33));
      while (!finished) cfg_step();
      check(completed, $sformatf("offset %0d: read cut by rst_core_n got no response", offset));
      check(resp === SLVERR || (resp === OKAY && (data == 32'h11 || data == 32'h40)),
            $sformatf("offset %0d: read cut by rst_core_n returned %08h (%0d)", offset, data, resp));
      reg_check(ADDR_PMR);
      reg_check(ADDR_STATUS);
    end
    reg_check(ADDR_CFAR);
  endtask

  task automatic test_reset_xfer();
    int write_latency;
    int read_latency;
    watchdog_cycles = 50_000;
    set_pmr(8'h11);
    write_latency = int'(last_b_cycle - last_aw_cycle);
    reg_check(ADDR_PMR);
    read_latency = int'(last_r_cycle - last_ar_cycle);
    $display("reset_xfer: write answered %0d and read %0d clk_cfg cycles after the handshake", write_latency,
             read_latency);
    for (int offset = 0; offset <= write_latency + 1; offset++)
      for (int mode = CUT_BY_CFG; mode <= CUT_BY_BOTH; mode++) xfer_write(offset, mode);
    for (int offset = 0; offset <= read_latency + 1; offset++)
      for (int mode = CUT_BY_CFG; mode <= CUT_BY_BOTH; mode++) xfer_read(offset, mode);
    $display("reset_xfer: cut writes carried out %0d, dropped %0d, refused %0d", outcome_done, outcome_dropped,
             outcome_refused);
    check_all_registers();
  endtask

  // STOP IN MID-WINDOW
  // RUN is cleared while beat 0 of a window is held back, and STATUS is read
  // in the same cycle, so that the read sees the cycle just after the write.
  // The beat is released one cycle earlier in each trial, counted from the
  // moment the write is presented. The first trial that takes it takes it at
  // the last edge at which s_ready is still high, and the window must then be
  // completed and reported before BUSY falls. A core reset starts each trial
  // and withdraws a beat that was not taken.
  task automatic stop_with_status_read();
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] status;
    bit write_completed;
    bit read_completed;
    longint write_cycle;
    longint read_cycle;
    fork
      begin
        post_write(RAW, ADDR_CTRL, 32'h0, 4'hF, 1'b1);
        write_resp = served_write_resp;
        write_completed = served_write_completed;
        write_cycle = last_aw_cycle;
      end
      begin
        post_read(RAW, ADDR_STATUS, 1'b1);
        status = served_read_data;
        read_resp = served_read_resp;
        read_completed = served_read_completed;
        read_cycle = last_ar_cycle;
      end
    join
    check(write_completed && read_completed && write_cycle == read_cycle,
          "RUN write and STATUS read not taken in the same cycle");
    check(write_resp === OKAY, $sformatf("RUN write answered %0d", write_resp));
    check(read_resp === OKAY && (status === 32'h3 || status === 32'h0),
          $sformatf("STATUS read with the RUN write returned %08h (%0d)", status, read_resp));
    apply_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic stop_at_window_start();
    logic [63:0] beats[WINDOW_BEATS];
    int window;
    bit taken;
    clutter_window(2000, 2500, random_targets(6, 1, 11, 3000, 12000), beats);
    taken = 1'b0;
    for (int delay = 14; delay >= 0 && !taken; delay--) begin
      core_step();
      tx_limit = tx_window;
      core_reset_pulse(CORE_RESET_CYCLES);
      mirror_reset();
      window = tx_window;
      tx_pause_window = window;
      tx_pause_beat = 0;
      load_window(window, beats, 1'b0, mirror);
      tx_limit = window + 1;
      reg_write(table_addr(0), phasor(chirp_rate(0, 11)));
      write_thresholds(1, make_cfar(8, 2, 12, 40), 8'h30);
      reg_write(ADDR_CTRL, 32'h1);
      while (write_server_taken || read_server_taken) cfg_step();
      write_server_taken = 1'b1;
      read_server_taken = 1'b1;
      fork
        stop_with_status_read();
      join_none
      core_wait(delay);
      tx_pause_window = -1;
      while (write_server_taken || read_server_taken) cfg_step();
      wait_idle();
      taken = tx_window > window || tx_beat > 0;
      if (taken) begin
        check(delay < 14, "bench: beat 0 taken in the first trial, before RUN was cleared");
        check(tx_beat == 0, $sformatf("window cut short at beat %0d by clearing RUN at its first beat", tx_beat));
        check_window_done(window, 1, nominal_cell_cycles(1), nominal_cell_cycles(1));
        $display("stop: beat 0 released %0d cycles after the RUN write was presented, and its window completed",
                 delay);
      end
    end
    check(taken, "stop: no trial took beat 0 after RUN was cleared");
  endtask

  task automatic test_stop();
    int nominal;
    int base;
    watchdog_cycles = 400_000;
    nominal = nominal_cell_cycles(1);
    stop_at_window_start();

    // clear RUN at cell 30 of a window with the next one part received
    reg_write(ADDR_CTRL, 32'h2);
    program_rate_table(11);
    write_thresholds(1, make_cfar(8, 2, 12, 40), 8'h30);
    base = tx_window;
    for (int window = base; window < base + 2; window++)
      load_clutter_window(window, random_targets(8, 1, 11, 3000, 12000), 1'b0, mirror);
    set_pacing(base + 1, 0, 0, 0, READY_RANDOM);
    tx_pause_window = base + 1;
    tx_pause_beat = 600;
    tx_limit = base + 2;
    reg_write(ADDR_CTRL, 32'h1);
    while (tx_window < base + 1) core_wait(16);
    core_wait(30 * nominal + nominal / 2);
    check(tx_window == base + 1 && tx_beat == 600, "bench: second window not held at beat 600");
    report_ready_override = READY_HELD_LOW;
    reg_write(ADDR_CTRL, 32'h0);
    busy_state = BUSY;
    reg_check(ADDR_STATUS);
    reg_write(table_addr(0), 32'h0000_4000);
    reg_write(ADDR_ZOOM_START, 32'h0000_4000);

    // the drain completes the second window and takes no new window
    tx_pause_window = -1;
    while (tx_window < base + 2) core_wait(16);
    load_clutter_window(base + 2, random_targets(8, 1, 12, 3000, 12000), 1'b0, mirror);
    tx_limit = base + 3;
    expect_no_accept = 1'b1;
    core_wait(1000);
    reg_check(ADDR_STATUS);
    reg_write(table_addr(1), 32'h0000_4000);
    check_all_registers();
    busy_state = BUSY_UNKNOWN;
    report_ready_override = -1;
    check_window_done(base, 1, nominal, 65535);
    check_window_done(base + 1, 2, nominal, nominal);
    wait_idle();
    check_counters(128, 2, detects_since_clear);

    // rate table accepted once idle, then a restart from beat 0
    program_rate_table(12);
    check_all_registers();
    core_wait(500);
    expect_no_accept = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);

    // clearing and setting RUN during the drain keeps the engine going
    load_clutter_window(base + 3, random_targets(8, 1, 12, 3000, 12000), 1'b0, mirror);
    tx_limit = base + 4;
    while (tx_window == base + 2 && tx_beat < 1000) core_wait(16);
    reg_write(ADDR_CTRL, 32'h0);
    busy_state = BUSY;
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_STATUS);
    check_window_done(base + 2, 3, nominal, nominal);
    check(tx_window == base + 4, $sformatf("fourth window not taken after RUN was set again (at window %0d beat %0d)",
                                           tx_window, tx_beat));
    report_config(mirror, base + 2, "stop");
  endtask

  // PLANE EDGES
  // Rates 0 and 1 keep the phasor 1.0, so their planes are equal: a peak at
  // rate 0 is the first occurrence and its rate + 1 neighbour gives the ratio
  // 15. Rate 2 is chirped. Targets sit at the edge bins of rates 0 and 2 in
  // every sixth cell, and cell 35 holds a full-scale constant whose
  // magnitude saturates at 65535. The engine first stays idle for longer
  // than CELL_CYCLES can count, which must not reach the first cell's time.
  localparam int PLANE_RATES = 3;
  localparam int PLANE_SPOTS = 9;
  localparam int SATURATED_CELL = 35;

  int spot_rate[PLANE_SPOTS] = '{0, 0, 0, 0, 2, 2, 2, 2, 2};
  int spot_bin[PLANE_SPOTS] = '{0, 1, 14, 15, 0, 1, 14, 15, 7};

  function automatic int spot_cell(int spot);
    return (spot < 5) ? 5 + 6 * spot : 11 + 6 * spot;
  endfunction

  // Every spot must be detected at its own rate and bin.
  task automatic build_plane_window(input tdp_config_t config_value, output logic [63:0] beats[WINDOW_BEATS]);
    logic [63:0] words[CELLS];
    target_queue_t targets;
    logic [63:0] word;
    bit usable;
    string unusable;
    usable = 1'b0;
    for (int attempt = 0; attempt < 6 && !usable; attempt++) begin
      targets = {};
      for (int i = 0; i < PLANE_SPOTS; i++)
        targets.push_back(matched_target(spot_cell(i), 12000.0, real'(spot_bin[i]),
                                         (spot_rate[i] == 0) ? 0.0 : chirp_rate(spot_rate[i], 13)));
      clutter_window(2000, 2500, targets, beats);
      for (int n = 0; n < PULSES; n++) beats[n * 32 + SATURATED_CELL / 2][63:32] = sample_word(32767, 32767);
      window_words(beats, config_value, words);
      usable = 1'b1;
      for (int i = 0; i < PLANE_SPOTS; i++) begin
        word = words[spot_cell(i)];
        if (int'(word[36:32]) != spot_rate[i] || int'(word[40:37]) != spot_bin[i]
            || !cell_detected(words, spot_cell(i), config_value.cfar, config_value.pmr)
            || (spot_rate[i] == 0 && word[56:53] != 4'd15)) begin
          usable = 1'b0;
          unusable = $sformatf("cell %0d (%s)", spot_cell(i), fields(word));
        end
      end
      word = words[SATURATED_CELL];
      if (word_peak(word) != 65535 || word[56:53] != 4'd15 || word[40:32] != 9'd0
          || !cell_detected(words, SATURATED_CELL, config_value.cfar, config_value.pmr)) begin
        usable = 1'b0;
        unusable = $sformatf("cell %0d (%s)", SATURATED_CELL, fields(word));
      end
    end
    check(usable, $sformatf("bench: no window puts every plane spot at its rate and bin, last miss %s", unusable));
  endtask

  task automatic test_plane();
    tdp_config_t config_value;
    logic [63:0] beats[WINDOW_BEATS];
    int nominal;
    watchdog_cycles = lane_watchdog(300_000, PLANE_RATES);
    core_wait(70_000);
    reg_expect(ADDR_CELL_CYCLES, 32'h0);

    reg_write(table_addr(2), phasor(chirp_rate(2, 13)));
    write_thresholds(PLANE_RATES, make_cfar(4, 1, 6, 40), 8'h30);
    config_value = mirror;
    check(config_value.rate_table[0] == 32'h0000_7FFF && config_value.rate_table[1] == 32'h0000_7FFF,
          "bench: rates 0 and 1 are not at 1.0");
    build_plane_window(config_value, beats);
    load_window(0, beats, 1'b1, config_value);

    tx_limit = 1;
    reg_write(ADDR_CTRL, 32'h1);
    nominal = nominal_cell_cycles(PLANE_RATES);
    check_window_done(0, 1, nominal, nominal);
    report_config(config_value, 0, "plane");
    stop_engine();
    check_counters(64, 1, detects_since_clear);
  endtask

endmodule
