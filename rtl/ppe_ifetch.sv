module ppe_ifetch #(
  parameter int ENGINES = 2
) (
  input clk,
  input rst,
  input scan_en,

  input [ENGINES-1:0] fetch_req,
  input [ENGINES*10-1:0] fetch_pc,
  output logic [ENGINES-1:0] fetch_gnt,
  output logic [ENGINES*128-1:0] fetch_bundle,

  input code_valid,
  input code_write,
  input [9:0] code_address,
  input [127:0] code_wdata,
  output logic code_done,
  output logic [127:0] code_rdata
);

  localparam int POINTER_BITS = ENGINES > 2 ? 2 : 1;

  logic [3:0][ENGINES-1:0] request;
  logic [3:0][ENGINES-1:0] grant;
  logic [3:0][POINTER_BITS-1:0] priority_engine;
  logic [3:0] code_grant;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][127:0] bank_data;
  logic [ENGINES-1:0][1:0] bank_select;
  logic code_granted;

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int engine = 0; engine < ENGINES; engine++)
        request[bank][engine] = fetch_req[engine] && fetch_pc[engine*10 +: 2] == 2'(bank);
    end
  end

  // round robin, the engine at priority_engine first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      grant[bank] = '0;
      for (int step = ENGINES - 1; step >= 0; step--) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if ((int'(priority_engine[bank]) + step) % ENGINES == engine && request[bank][engine]) begin
            grant[bank] = '0;
            grant[bank][engine] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        priority_engine[bank] <= '0;
      end else begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (grant[bank][engine])
            priority_engine[bank] <= POINTER_BITS'((engine + 1) % ENGINES);
        end
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      fetch_gnt[engine] = 1'b0;
      for (int bank = 0; bank < 4; bank++)
        fetch_gnt[engine] = fetch_gnt[engine] | grant[bank][engine];
    end
  end

  // code access takes a bank only in a cycle with no fetch from it
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      code_grant[bank] = code_valid && !code_granted && code_address[1:0] == 2'(bank) && request[bank] == '0;
  end

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = request[bank] != '0 || code_grant[bank];
      bank_write[bank] = code_grant[bank] && code_write;
      bank_address[bank] = code_grant[bank] ? code_address[9:2] : 8'd0;
      for (int engine = 0; engine < ENGINES; engine++)
        bank_address[bank] = bank_address[bank] | ({8{grant[bank][engine]}} & fetch_pc[engine*10+2 +: 8]);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ppe_sram_256x128 u_bank (
      .clk(clk),
      .test_enable(scan_en),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(code_wdata),
      .read_data(bank_data[bank])
    );
  end

  // bank multiplexer per engine, for the bundle granted in the cycle before
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++)
      bank_select[engine] <= fetch_pc[engine*10 +: 2];
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      fetch_bundle[engine*128 +: 128] = bank_data[bank_select[engine]];
  end

  // code access completes in the cycle after its grant
  always_ff @(posedge clk) begin
    if (rst)
      code_granted <= 1'b0;
    else
      code_granted <= code_grant != '0;
  end

  assign code_done = code_granted;
  assign code_rdata = bank_data[code_address[1:0]];

endmodule
