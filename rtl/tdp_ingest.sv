// Sample-stream ingest with the corner-turn write pipeline.
module tdp_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pin_n,      // rst_core_n straight from its pin
  input  logic        run,
  input  logic [1:0]  half_full,
  // sample stream
  input  logic        s_valid,
  input  logic [63:0] s_data,
  output logic        s_ready,
  // write stage toward half A
  output logic        write_a,
  output logic        write_a_pair,   // banks 2 and 3 when set, else 0 and 1
  output logic        write_a_odd,    // odd pulse, upper word half
  output logic [8:0]  write_a_addr,
  output logic [63:0] write_a_data,
  // write stage toward half B
  output logic        write_b,
  output logic        write_b_pair,
  output logic        write_b_odd,
  output logic [8:0]  write_b_addr,
  output logic [63:0] write_b_data,
  // window handover
  output logic        window_done,
  output logic        window_half,
  output logic        active
);

  // PORT REGISTERS
  logic        valid_q;
  logic [63:0] data_q;
  logic        offered_q;

  always_ff @(posedge clk) begin
    valid_q <= s_valid;
    data_q  <= s_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= s_ready;
    end
  end

  // BEAT COUNT AND FILL HALF
  logic        accept;
  logic [10:0] beat;
  logic        fill_half;
  logic        last_beat;

  assign accept    = valid_q & offered_q;
  assign last_beat = beat == 11'd2047;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat      <= 11'd0;
      fill_half <= 1'b0;
    end else if (accept) begin
      beat <= beat + 11'd1;
      if (last_beat) begin
        fill_half <= ~fill_half;
      end
    end
  end

  // READY
  // A beat can be on the wire while s_ready is high, so the count allows for
  // the beat seen this cycle and the one that may transfer at the next edge.
  // While draining, a beat on the wire opens a window one cycle late, which
  // costs a single cycle of s_ready.
  logic begun;
  logic room;
  logic ready_next;

  assign begun = (beat != 11'd0) | accept;
  assign room  = ~((beat == 11'd2047) & (accept | s_ready))
               & ~((beat == 11'd2046) & accept & s_ready);

  assign ready_next = room & ~half_full[fill_half] & (run | begun);

  // s_ready is cleared by the reset pin itself, so that it is low from the
  // first edge that samples the reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || rst) begin
      s_ready <= 1'b0;
    end else begin
      s_ready <= ready_next;
    end
  end

  // WRITE STAGES
  // One stage register per half, so that each can be placed toward its half.
  logic       last_q;
  logic       pair;
  logic       odd;
  logic [8:0] word;

  assign pair = beat[0];
  assign odd  = beat[5];
  assign word = {beat[4:1], beat[10:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      write_a <= accept & ~fill_half;
      write_b <= accept & fill_half;
      last_q  <= accept & last_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_a_pair <= pair;
    write_a_odd  <= odd;
    write_a_addr <= word;
    write_a_data <= data_q;
    write_b_pair <= pair;
    write_b_odd  <= odd;
    write_b_addr <= word;
    write_b_data <= data_q;
  end

  // HANDOVER
  assign window_done = last_q;
  assign window_half = write_b;
  assign active      = begun | s_ready | write_a | write_b;

endmodule
