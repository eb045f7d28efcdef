module ppe_tile #(
  parameter int ENGINES = 1,
  parameter int QUIET_CYCLES = 512
) (
  input clk,
  input lite_clk,
  input rst_n,
  input lite_rst_n,

  input hdr_in_tvalid,
  output hdr_in_tready,
  input [255:0] hdr_in_tdata,
  input [63:0] hdr_in_tuser,
  input hdr_in_tlast,

  output hdr_out_tvalid,
  input hdr_out_tready,
  output [255:0] hdr_out_tdata,
  output [63:0] hdr_out_tuser,
  output hdr_out_tlast,

  output lkup_req_valid,
  input lkup_req_ready,
  output [159:0] lkup_req_data,
  input lkup_rsp_valid,
  input [127:0] lkup_rsp_data,
  input [7:0] lkup_rsp_tag,

  input s_axil_awvalid,
  output s_axil_awready,
  input [15:0] s_axil_awaddr,
  input s_axil_wvalid,
  output s_axil_wready,
  input [31:0] s_axil_wdata,
  // every access is a whole word
  // verilator lint_off UNUSEDSIGNAL
  input [3:0] s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output s_axil_bvalid,
  input s_axil_bready,
  output [1:0] s_axil_bresp,
  input s_axil_arvalid,
  output s_axil_arready,
  input [15:0] s_axil_araddr,
  output s_axil_rvalid,
  input s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,

  input scan_en,
  input scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0] scan_out
);

  logic rst;
  logic lite_rst;

  // control registers
  logic req;
  logic req_write;
  logic [15:2] req_address;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic core_busy;
  logic run;
  logic [ENGINES*160-1:0] dispatch_table;
  logic [ENGINES*512-1:0] const_table;
  logic [6:0] headers_in_tile;
  logic quiet;
  logic event_hdr_in;
  logic event_hdr_out;
  logic event_frame_drop;
  logic event_lkup_req;
  logic event_lkup_rsp;
  logic event_rsp_drop;

  // code access
  logic code_valid;
  logic code_write;
  logic [9:0] code_address;
  logic [127:0] code_wdata;
  logic code_done;
  logic [127:0] code_rdata;

  // engine boundaries
  logic [ENGINES-1:0] fetch_req;
  logic [ENGINES*10-1:0] fetch_pc;
  logic [ENGINES-1:0] fetch_gnt;
  logic [ENGINES*128-1:0] fetch_bundle;
  logic [ENGINES-1:0] hdr_valid;
  logic [ENGINES-1:0] hdr_ready;
  logic [ENGINES-1:0] hdr_last;
  logic [ENGINES*256-1:0] hdr_data;
  logic [ENGINES*64-1:0] hdr_desc;
  logic [ENGINES*6-1:0] hdr_slot;
  logic [ENGINES-1:0] hdr_room;
  logic [ENGINES-1:0] done_valid;
  logic [ENGINES-1:0] done_ready;
  logic [ENGINES-1:0] done_last;
  logic [ENGINES*6-1:0] done_slot;
  logic [ENGINES*256-1:0] done_data;
  logic [ENGINES*64-1:0] done_desc;
  logic [ENGINES-1:0] lkreq_valid;
  logic [ENGINES-1:0] lkreq_ready;
  logic [ENGINES*4-1:0] lkreq_thread;
  logic [ENGINES-1:0] lkreq_slot;
  logic [ENGINES*152-1:0] lkreq_key;
  logic [ENGINES-1:0] rsp_valid;
  logic [3:0] rsp_thread;
  logic rsp_slot;
  logic [127:0] rsp_data;
  logic slot_free;

  // resets
  ppe_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset(rst)
  );

  ppe_reset_sync u_lite_reset (
    .clk(lite_clk),
    .reset_n_in(lite_rst_n),
    .scan_mode(scan_mode),
    .reset(lite_rst)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  ppe_axil_slave u_axil_slave (
    .lite_clk(lite_clk),
    .lite_rst(lite_rst),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .req(req),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .core_busy(core_busy)
  );

  ppe_csr #(
    .ENGINES(ENGINES)
  ) u_csr (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .core_busy(core_busy),
    .run(run),
    .dispatch_table(dispatch_table),
    .const_table(const_table),
    .headers_in_tile(headers_in_tile),
    .quiet(quiet),
    .event_hdr_in(event_hdr_in),
    .event_hdr_out(event_hdr_out),
    .event_frame_drop(event_frame_drop),
    .event_lkup_req(event_lkup_req),
    .event_lkup_rsp(event_lkup_rsp),
    .event_rsp_drop(event_rsp_drop),
    .code_valid(code_valid),
    .code_write(code_write),
    .code_address(code_address),
    .code_wdata(code_wdata),
    .code_done(code_done),
    .code_rdata(code_rdata)
  );

  ppe_ifetch #(
    .ENGINES(ENGINES)
  ) u_ifetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fetch_req(fetch_req),
    .fetch_pc(fetch_pc),
    .fetch_gnt(fetch_gnt),
    .fetch_bundle(fetch_bundle),
    .code_valid(code_valid),
    .code_write(code_write),
    .code_address(code_address),
    .code_wdata(code_wdata),
    .code_done(code_done),
    .code_rdata(code_rdata)
  );

  ppe_ingress #(
    .ENGINES(ENGINES)
  ) u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .hdr_in_tvalid(hdr_in_tvalid),
    .hdr_in_tready(hdr_in_tready),
    .hdr_in_tdata(hdr_in_tdata),
    .hdr_in_tuser(hdr_in_tuser),
    .hdr_in_tlast(hdr_in_tlast),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_last(hdr_last),
    .hdr_data(hdr_data),
    .hdr_desc(hdr_desc),
    .hdr_slot(hdr_slot),
    .hdr_room(hdr_room),
    .slot_free(slot_free),
    .headers_in_tile(headers_in_tile),
    .event_hdr_in(event_hdr_in),
    .event_frame_drop(event_frame_drop)
  );

  ppe_egress #(
    .ENGINES(ENGINES)
  ) u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_last(done_last),
    .done_slot(done_slot),
    .done_data(done_data),
    .done_desc(done_desc),
    .hdr_out_tvalid(hdr_out_tvalid),
    .hdr_out_tready(hdr_out_tready),
    .hdr_out_tdata(hdr_out_tdata),
    .hdr_out_tuser(hdr_out_tuser),
    .hdr_out_tlast(hdr_out_tlast),
    .slot_free(slot_free),
    .event_hdr_out(event_hdr_out)
  );

  ppe_lookup #(
    .ENGINES(ENGINES),
    .QUIET_CYCLES(QUIET_CYCLES)
  ) u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lkreq_valid(lkreq_valid),
    .lkreq_ready(lkreq_ready),
    .lkreq_thread(lkreq_thread),
    .lkreq_slot(lkreq_slot),
    .lkreq_key(lkreq_key),
    .rsp_valid(rsp_valid),
    .rsp_thread(rsp_thread),
    .rsp_slot(rsp_slot),
    .rsp_data(rsp_data),
    .lkup_req_valid(lkup_req_valid),
    .lkup_req_ready(lkup_req_ready),
    .lkup_req_data(lkup_req_data),
    .lkup_rsp_valid(lkup_rsp_valid),
    .lkup_rsp_data(lkup_rsp_data),
    .lkup_rsp_tag(lkup_rsp_tag),
    .quiet(quiet),
    .event_lkup_req(event_lkup_req),
    .event_lkup_rsp(event_lkup_rsp),
    .event_rsp_drop(event_rsp_drop)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    ppe_engine #(
      .ENGINE_ID(engine)
    ) u_engine (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .fetch_req(fetch_req[engine]),
      .fetch_pc(fetch_pc[engine*10 +: 10]),
      .fetch_gnt(fetch_gnt[engine]),
      .fetch_bundle(fetch_bundle[engine*128 +: 128]),
      .hdr_valid(hdr_valid[engine]),
      .hdr_ready(hdr_ready[engine]),
      .hdr_last(hdr_last[engine]),
      .hdr_data(hdr_data[engine*256 +: 256]),
      .hdr_desc(hdr_desc[engine*64 +: 64]),
      .hdr_slot(hdr_slot[engine*6 +: 6]),
      .hdr_room(hdr_room[engine]),
      .done_valid(done_valid[engine]),
      .done_ready(done_ready[engine]),
      .done_last(done_last[engine]),
      .done_slot(done_slot[engine*6 +: 6]),
      .done_data(done_data[engine*256 +: 256]),
      .done_desc(done_desc[engine*64 +: 64]),
      .lkreq_valid(lkreq_valid[engine]),
      .lkreq_ready(lkreq_ready[engine]),
      .lkreq_thread(lkreq_thread[engine*4 +: 4]),
      .lkreq_slot(lkreq_slot[engine]),
      .lkreq_key(lkreq_key[engine*152 +: 152]),
      .rsp_valid(rsp_valid[engine]),
      .rsp_thread(rsp_thread),
      .rsp_slot(rsp_slot),
      .rsp_data(rsp_data),
      .dispatch_table(dispatch_table[engine*160 +: 160]),
      .const_table(const_table[engine*512 +: 512])
    );
  end

endmodule
