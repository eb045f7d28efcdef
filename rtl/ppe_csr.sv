module ppe_csr #(
  parameter int ENGINES = 2
) (
  input clk,
  input rst,
  input scan_en,

  input req,
  input req_write,
  input [15:2] req_address,
  input [31:0] req_wdata,
  output logic ack,
  output logic [31:0] ack_rdata,
  output logic core_busy,

  output logic run,
  output logic [ENGINES*160-1:0] dispatch_table,
  output logic [ENGINES*512-1:0] const_table,

  input [6:0] headers_in_tile,
  input quiet,

  input event_hdr_in,
  input event_hdr_out,
  input event_frame_drop,
  input event_lkup_req,
  input event_lkup_rsp,
  input event_rsp_drop,

  output logic code_valid,
  output logic code_write,
  output logic [9:0] code_address,
  output logic [127:0] code_wdata,
  input code_done,
  input [127:0] code_rdata
);

  localparam int COUNTERS = 6;

  logic take;
  logic access;
  logic access_write;
  logic code_window;
  logic code_bank_access;
  logic register_write;
  logic select_control;
  logic select_dispatch;
  logic select_const;
  logic select_code;
  logic select_code_bank;
  logic [COUNTERS-1:0] select_counter;
  logic [1:0] code_word;
  logic [3:0] table_index;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [2:0][31:0] staged_word;
  logic [31:0] read_value;
  logic [3:0] metal_revision;

  // access decode
  // a request is taken in one cycle and done in the next from registered selects,
  // because the address comes from the lite_clk side with one core cycle to reach here
  assign code_window = req_address[15:14] == 2'b01;
  assign code_word = req_address[3:2];
  assign code_bank_access = code_window && (!req_write || code_word == 2'd3);
  assign table_index = req_address[5:2];
  assign take = req && !ack && !access && !code_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst)
      access <= 1'b0;
    else
      access <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= req_write;
      select_control <= req_address[15:2] == 14'h0000;
      select_dispatch <= req_address[15:6] == 10'h004;
      select_const <= req_address[15:6] == 10'h008;
      select_code <= code_window;
      select_code_bank <= code_bank_access;
      for (int index = 0; index < COUNTERS; index++)
        select_counter[index] <= req_address[15:8] == 8'h00 && req_address[7:2] == 6'(4 + index);
    end
  end

  assign register_write = access && access_write;
  assign core_busy = rst || access || code_valid;

  // handshake with the lite_clk side
  // ack is cleared by the request alone, so a core reset in the middle of a handshake
  // neither repeats nor loses an access that was already done
  always_ff @(posedge clk) begin
    if (!req)
      ack <= 1'b0;
    else if (access && !select_code_bank)
      ack <= 1'b1;
    else if (code_valid && code_done)
      ack <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      code_valid <= 1'b0;
    else if (code_done)
      code_valid <= 1'b0;
    else if (access && select_code_bank)
      code_valid <= 1'b1;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst)
      run <= 1'b0;
    else if (register_write && select_control)
      run <= req_wdata[0];
  end

  // counters, a write wins over an increment
  assign counter_event = {event_rsp_drop, event_lkup_rsp, event_lkup_req, event_frame_drop, event_hdr_out, event_hdr_in};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] low_plus;
    logic [15:0] high_plus;

    // two halves side by side, so that no carry runs through all 32 bits
    assign low_plus = counter[index][15:0] + 16'd1;
    assign high_plus = counter[index][31:16] + 16'd1;

    always_ff @(posedge clk) begin
      if (rst)
        counter[index] <= '0;
      else if (register_write && select_counter[index])
        counter[index] <= req_wdata;
      else if (counter_event[index])
        counter[index] <= {&counter[index][15:0] ? high_plus : counter[index][31:16], low_plus};
    end
  end

  // dispatch and constant tables, one copy an engine and one clock gate a word
  // each engine reads the copy beside it, so only the writes cross the die
  for (genvar copy = 0; copy < ENGINES; copy++) begin : g_copy
    for (genvar index = 0; index < 16; index++) begin : g_table
      logic dispatch_clk;
      logic const_clk;
      logic [9:0] dispatch_word;
      logic [31:0] const_word;

      ppe_clock_gate u_dispatch_gate (
        .clk(clk),
        .enable(register_write && select_dispatch && table_index == 4'(index)),
        .test_enable(scan_en),
        .gated_clk(dispatch_clk)
      );

      always_ff @(posedge dispatch_clk)
        dispatch_word <= req_wdata[9:0];

      assign dispatch_table[copy*160 + index*10 +: 10] = dispatch_word;

      ppe_clock_gate u_const_gate (
        .clk(clk),
        .enable(register_write && select_const && table_index == 4'(index)),
        .test_enable(scan_en),
        .gated_clk(const_clk)
      );

      always_ff @(posedge const_clk)
        const_word <= req_wdata;

      assign const_table[copy*512 + index*32 +: 32] = const_word;
    end
  end

  // code window staging
  for (genvar index = 0; index < 3; index++) begin : g_stage
    logic stage_clk;
    logic [31:0] stage_word;

    ppe_clock_gate u_stage_gate (
      .clk(clk),
      .enable(register_write && select_code && code_word == 2'(index)),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk)
      stage_word <= req_wdata;

    assign staged_word[index] = stage_word;
  end

  assign code_write = req_write;
  assign code_address = req_address[13:4];
  assign code_wdata = {req_wdata, staged_word[2], staged_word[1], staged_word[0]};

  ppe_metal_revision u_revision (
    .revision(metal_revision)
  );

  // read data
  always_comb begin
    read_value = 32'd0;
    if (req_address[15:8] == 8'h00) begin
      case (req_address[7:2])
        6'h00: read_value = {31'd0, run};
        6'h01: read_value = {15'd0, quiet, 1'b0, headers_in_tile, 6'd0, 2'(ENGINES)};
        6'h04: read_value = counter[0];
        6'h05: read_value = counter[1];
        6'h06: read_value = counter[2];
        6'h07: read_value = counter[3];
        6'h08: read_value = counter[4];
        6'h09: read_value = counter[5];
        default: read_value = 32'd0;
      endcase
    end else if (req_address[15:6] == 10'h004) begin
      read_value = {22'd0, dispatch_table[table_index*10 +: 10]};
    end else if (req_address[15:6] == 10'h008) begin
      read_value = const_table[table_index*32 +: 32];
    end
    if (req_address[15:2] == 14'h0003)
      read_value = {28'd0, metal_revision};
  end

  always_ff @(posedge clk) begin
    if (access && !access_write && !select_code)
      ack_rdata <= read_value;
    else if (code_valid && code_done && !req_write)
      ack_rdata <= code_rdata[code_word*32 +: 32];
  end

endmodule
