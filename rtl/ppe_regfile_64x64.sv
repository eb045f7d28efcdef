module ppe_regfile_64x64 (
  input clk,
  input test_enable,
  input write,
  input [5:0] write_address,
  input [63:0] write_data,
  input read,
  input [5:0] read_address,
  output [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // each port is clocked only when it is used, because the kit's view charges
  // every edge of both clock pins; the read data holds while read_clk stands
  ppe_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  ppe_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
