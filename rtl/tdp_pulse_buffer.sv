// Pulse buffer of two halves, four 512x64 banks each.
module tdp_pulse_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic [1:0]  half_full,      // a full half belongs to the search
  // ingest write stages
  input  logic        write_a,
  input  logic        write_a_pair,
  input  logic        write_a_odd,
  input  logic [8:0]  write_a_addr,
  input  logic [63:0] write_a_data,
  input  logic        write_b,
  input  logic        write_b_pair,
  input  logic        write_b_odd,
  input  logic [8:0]  write_b_addr,
  input  logic [63:0] write_b_data,
  // search read
  input  logic        read,
  input  logic        read_half,
  input  logic [1:0]  read_bank,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data       // three cycles after read
);

  // HALF A
  logic [8:0]  addr_a;
  logic [1:0]  half_a;
  logic [3:0]  read_a;
  logic [63:0] data_a [4];

  assign addr_a = half_full[0] ? read_addr : write_a_addr;
  assign half_a = {write_a_odd, ~write_a_odd};

  for (genvar i = 0; i < 4; i++) begin : g_read_a
    assign read_a[i] = read & ~read_half & (read_bank == 2'(i));
  end

  tdp_sram_512x64 u_bank_a0 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_a & ~write_a_pair),
    .read       (read_a[0]),
    .addr       (addr_a),
    .data_in    (write_a_data[31:0]),
    .write_half (half_a),
    .data_out   (data_a[0])
  );

  tdp_sram_512x64 u_bank_a1 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_a & ~write_a_pair),
    .read       (read_a[1]),
    .addr       (addr_a),
    .data_in    (write_a_data[63:32]),
    .write_half (half_a),
    .data_out   (data_a[1])
  );

  tdp_sram_512x64 u_bank_a2 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_a & write_a_pair),
    .read       (read_a[2]),
    .addr       (addr_a),
    .data_in    (write_a_data[31:0]),
    .write_half (half_a),
    .data_out   (data_a[2])
  );

  tdp_sram_512x64 u_bank_a3 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_a & write_a_pair),
    .read       (read_a[3]),
    .addr       (addr_a),
    .data_in    (write_a_data[63:32]),
    .write_half (half_a),
    .data_out   (data_a[3])
  );

  // HALF B
  logic [8:0]  addr_b;
  logic [1:0]  half_b;
  logic [3:0]  read_b;
  logic [63:0] data_b [4];

  assign addr_b = half_full[1] ? read_addr : write_b_addr;
  assign half_b = {write_b_odd, ~write_b_odd};

  for (genvar i = 0; i < 4; i++) begin : g_read_b
    assign read_b[i] = read & read_half & (read_bank == 2'(i));
  end

  tdp_sram_512x64 u_bank_b0 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_b & ~write_b_pair),
    .read       (read_b[0]),
    .addr       (addr_b),
    .data_in    (write_b_data[31:0]),
    .write_half (half_b),
    .data_out   (data_b[0])
  );

  tdp_sram_512x64 u_bank_b1 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_b & ~write_b_pair),
    .read       (read_b[1]),
    .addr       (addr_b),
    .data_in    (write_b_data[63:32]),
    .write_half (half_b),
    .data_out   (data_b[1])
  );

  tdp_sram_512x64 u_bank_b2 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_b & write_b_pair),
    .read       (read_b[2]),
    .addr       (addr_b),
    .data_in    (write_b_data[31:0]),
    .write_half (half_b),
    .data_out   (data_b[2])
  );

  tdp_sram_512x64 u_bank_b3 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write      (write_b & write_b_pair),
    .read       (read_b[3]),
    .addr       (addr_b),
    .data_in    (write_b_data[63:32]),
    .write_half (half_b),
    .data_out   (data_b[3])
  );

  // READ SELECT
  // The select is taken with the request and holds until the next one, so
  // it already points at the bank whose data arrives.
  logic       select_half;
  logic [1:0] select_bank;

  always_ff @(posedge clk) begin
    if (read) begin
      select_half <= read_half;
      select_bank <= read_bank;
    end
  end

  assign read_data = select_half ? data_b[select_bank] : data_a[select_bank];

  // CHECKS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(write_a && half_full[0]));
      assert (!(write_b && half_full[1]));
      assert (!(read && !half_full[read_half]));
    end
  end

endmodule
