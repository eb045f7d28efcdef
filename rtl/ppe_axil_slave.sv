module ppe_axil_slave (
  input lite_clk,
  input lite_rst,

  input s_axil_awvalid,
  output s_axil_awready,
  // the two low address bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input s_axil_wvalid,
  output s_axil_wready,
  input [31:0] s_axil_wdata,
  output s_axil_bvalid,
  input s_axil_bready,
  output [1:0] s_axil_bresp,
  input s_axil_arvalid,
  output s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output s_axil_rvalid,
  input s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,

  output logic req,
  output logic req_write,
  output logic [15:2] req_address,
  output [31:0] req_wdata,
  input ack,
  input [31:0] ack_rdata,
  input core_busy
);

  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;
  logic have_aw;
  logic have_w;
  logic have_ar;
  logic [15:2] aw_address;
  logic [15:2] ar_address;
  logic [31:0] w_data;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic start_write;
  logic start_read;
  logic next_have_aw;
  logic next_have_w;
  logic next_have_ar;
  logic next_busy;
  logic core_idle;

  assign aw_take = s_axil_awvalid && awready;
  assign w_take = s_axil_wvalid && wready;
  assign ar_take = s_axil_arvalid && arready;

  // the core side must have dropped ack and finished any earlier access before a new request
  assign core_idle = !ack && !core_busy;

  // a write goes ahead of a read whose address came in the same cycle
  assign start_write = !req && !bvalid && !rvalid && core_idle && have_aw && have_w;
  assign start_read = !req && !bvalid && !rvalid && core_idle && have_ar && !have_aw;

  assign next_have_aw = (have_aw || aw_take) && !start_write;
  assign next_have_w = (have_w || w_take) && !start_write;
  assign next_have_ar = (have_ar || ar_take) && !start_read;
  assign next_busy = start_write || start_read || req || (bvalid && !s_axil_bready) || (rvalid && !s_axil_rready);

  // address and data holding
  always_ff @(posedge lite_clk) begin
    if (aw_take)
      aw_address <= s_axil_awaddr[15:2];
    if (w_take)
      w_data <= s_axil_wdata;
    if (ar_take)
      ar_address <= s_axil_araddr[15:2];
    if (start_write || start_read) begin
      req_write <= start_write;
      req_address <= start_write ? aw_address : ar_address;
    end
    if (req && ack && !req_write)
      s_axil_rdata <= ack_rdata;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      have_aw <= 1'b0;
      have_w <= 1'b0;
      have_ar <= 1'b0;
      req <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      have_aw <= next_have_aw;
      have_w <= next_have_w;
      have_ar <= next_have_ar;

      if (start_write || start_read)
        req <= 1'b1;
      else if (ack)
        req <= 1'b0;

      if (req && ack && req_write)
        bvalid <= 1'b1;
      else if (s_axil_bready)
        bvalid <= 1'b0;

      if (req && ack && !req_write)
        rvalid <= 1'b1;
      else if (s_axil_rready)
        rvalid <= 1'b0;

      awready <= !next_have_aw && !next_have_ar && !next_busy && core_idle;
      wready <= !next_have_w && !next_busy && core_idle;
      arready <= !next_have_ar && !next_have_aw && !next_busy && core_idle;
    end
  end

  assign req_wdata = w_data;

  // ports, held low while this side is in reset
  assign s_axil_awready = awready && !lite_rst;
  assign s_axil_wready = wready && !lite_rst;
  assign s_axil_arready = arready && !lite_rst;
  assign s_axil_bvalid = bvalid && !lite_rst;
  assign s_axil_rvalid = rvalid && !lite_rst;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
