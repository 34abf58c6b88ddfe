// AXI4-Lite slave on clk_cfg, passing each access to the register file on clk_core.
module tdp_axil_slave (
  input  logic        clk,            // clk_cfg
  input  logic        rst_pin_n,      // rst_cfg_n straight from its pin
  // AXI4-Lite
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  // register file on clk_core
  input  logic        core_reset,
  output logic        write_req,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_req,
  output logic [9:0]  read_addr,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  // RESET AND PORT REGISTERS
  logic        rst;
  logic [11:0] awaddr_q;
  logic        awvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        wvalid_q;
  logic [11:0] araddr_q;
  logic        arvalid_q;

  always_ff @(posedge clk) begin
    rst       <= ~rst_pin_n;
    awaddr_q  <= cfg_awaddr;
    awvalid_q <= cfg_awvalid;
    wdata_q   <= cfg_wdata;
    wstrb_q   <= cfg_wstrb;
    wvalid_q  <= cfg_wvalid;
    araddr_q  <= cfg_araddr;
    arvalid_q <= cfg_arvalid;
  end

  // HANDSHAKE WITH CLK_CORE
  // Request and acknowledge are levels, each a register in its own domain.
  // The register file carries out an access only while the request is high
  // and the acknowledge low, and raises the acknowledge at that same edge.
  // The slave drops the request when it sees the acknowledge, and raises a
  // new one only after the acknowledge has fallen. So every request is
  // carried out exactly once whatever the phase of clk_cfg, and no edge can
  // be missed because each level stays until the other side has answered.
  //
  // rst_cfg_n drops a request. An access that the register file has already
  // carried out stays done, one it has not seen is never carried out, and
  // neither gets a response. The slave then takes no address until the
  // acknowledge has fallen, so an old acknowledge cannot answer a new access.
  // During rst_core_n the register file still answers, with SLVERR and no
  // effect, and the slave takes no new address.
  logic write_busy;
  logic read_busy;
  logic write_take;
  logic read_take;
  logic write_done;
  logic read_done;

  assign write_busy = write_req | write_ack | cfg_bvalid;
  assign read_busy  = read_req | read_ack | cfg_rvalid;

  // An access is passed on only at an edge where its handshake takes place:
  // ready and valid both high, with address and data together for a write.
  // The valids are the live inputs, since a master in reset drives them low
  // after the readies rose, and the reset pin itself stops the take at the
  // first edge that samples it, before the registered reset has risen.
  assign write_take = cfg_awready & cfg_awvalid & cfg_wvalid & rst_pin_n;
  assign read_take  = cfg_arready & cfg_arvalid & rst_pin_n;
  assign write_done = write_req & write_ack;
  assign read_done  = read_req & read_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_req <= 1'b0;
      read_req  <= 1'b0;
    end else begin
      if (write_take) begin
        write_req <= 1'b1;
      end else if (write_done) begin
        write_req <= 1'b0;
      end
      if (read_take) begin
        read_req <= 1'b1;
      end else if (read_done) begin
        read_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_addr <= awaddr_q[11:2];
      write_data <= wdata_q;
      write_strb <= wstrb_q;
    end
    if (read_take) begin
      read_addr <= araddr_q[11:2];
    end
  end

  // ADDRESS READY
  // The raw reset pin clears every ready and valid output, so that they are
  // low from the first edge that samples the reset.
  logic write_open;
  logic read_open;

  assign write_open = awvalid_q & wvalid_q & ~write_busy & ~cfg_awready & ~core_reset;
  assign read_open  = arvalid_q & ~read_busy & ~cfg_arready & ~core_reset;

  always_ff @(posedge clk) begin
    if (!rst_pin_n || rst) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      cfg_awready <= write_open;
      cfg_wready  <= write_open;
      cfg_arready <= read_open;
    end
  end

  // RESPONSES
  // bready and rready clear their valid directly, as in a register slice.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || rst) begin
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      if (write_done) begin
        cfg_bvalid <= 1'b1;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
      if (read_done) begin
        cfg_rvalid <= 1'b1;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  // Responses are OKAY or SLVERR only, so bit 0 of each is a constant 0.
  assign cfg_bresp[0] = 1'b0;
  assign cfg_rresp[0] = 1'b0;

  always_ff @(posedge clk) begin
    if (write_done) begin
      cfg_bresp[1] <= write_error;
    end
    if (read_done) begin
      cfg_rresp[1] <= read_error;
      cfg_rdata <= read_data;
    end
  end

endmodule
