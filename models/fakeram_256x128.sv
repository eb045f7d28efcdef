module fakeram_256x128 (
  output logic [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      mem[addr_in] <= wd_in;
  end

  // read data is valid only in the cycle after a read, and unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
