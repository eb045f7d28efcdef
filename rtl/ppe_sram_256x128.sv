module ppe_sram_256x128 (
  input clk,
  input test_enable,
  input enable,
  input write,
  input [7:0] address,
  input [127:0] write_data,
  output [127:0] read_data
);

  logic gated_clk;

  // the kit's view charges every clock edge, so the macro is clocked only in a
  // cycle that accesses it, and its output holds in between
  ppe_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
