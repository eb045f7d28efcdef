module ppe_reset_sync (
  input clk,
  input reset_n_in,
  input scan_mode,
  output reset
);

  logic [1:0] stages;

  always_ff @(posedge clk)
    stages <= {stages[0], ~reset_n_in};

  // scan mode takes the reset from the pin so that the test controls it
  assign reset = scan_mode ? ~reset_n_in : stages[1];

endmodule
