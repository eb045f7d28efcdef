module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input rclk,
  input [5:0] waddr_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wclk
);

  logic [63:0] mem [0:63];

  // bits with their mask bit high are written
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read returns the word held before the edge, and is unknown after an idle cycle
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
