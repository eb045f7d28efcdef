module ppe_metal_revision (
  output [3:0] revision
);

  localparam logic [3:0] METAL_REVISION = 4'd0;

  // every bit has a tie cell of each polarity beside it, so that a metal
  // change can move the bit from one to the other without a new cell
  for (genvar index = 0; index < 4; index++) begin : g_bit
    logic low;
    logic high;

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    assign revision[index] = METAL_REVISION[index] ? high : low;
  end

endmodule
