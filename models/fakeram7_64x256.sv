module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  logic [255:0] mem [0:63];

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
