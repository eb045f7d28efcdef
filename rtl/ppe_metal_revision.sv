module ppe_metal_revision (
  output [3:0] revision
);

  // every bit has a tie cell of each polarity beside it, so that a metal
  // change can move the bit from one to the other without a new cell
  for (genvar index = 0; index < 4; index++) begin : g_bit
    logic low;
    // verilator lint_off UNUSEDSIGNAL
    logic high;
    // verilator lint_on UNUSEDSIGNAL

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    assign revision[index] = low;
  end

endmodule
