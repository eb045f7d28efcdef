// the clock gate in front of hdr_out_tvalid is not opened by reset, so the
// register stays unknown through reset
module reset_case (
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
  input [3:0] s_axil_wstrb,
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
  input [15:0] scan_in,
  output [15:0] scan_out
);

  logic rst;
  logic lite_rst;
  logic gated_clk;
  logic out_valid;

  ppe_reset_sync u_core_reset (.clk(clk), .reset_n_in(rst_n), .scan_mode(scan_mode), .reset(rst));
  ppe_reset_sync u_lite_reset (.clk(lite_clk), .reset_n_in(lite_rst_n), .scan_mode(scan_mode), .reset(lite_rst));
  ppe_clock_gate u_gate (.clk(clk), .enable(hdr_in_tvalid), .test_enable(scan_en), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk)
    out_valid <= rst ? 1'b0 : hdr_in_tvalid;

  assign hdr_in_tready = ~rst;
  assign hdr_out_tvalid = out_valid;
  assign hdr_out_tdata = '0;
  assign hdr_out_tuser = '0;
  assign hdr_out_tlast = 1'b0;
  assign lkup_req_valid = 1'b0;
  assign lkup_req_data = '0;
  assign s_axil_awready = ~lite_rst;
  assign s_axil_wready = ~lite_rst;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = ~lite_rst;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = 2'b00;
  assign scan_out = '0;

endmodule
