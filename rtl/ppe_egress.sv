module ppe_egress #(
  parameter int ENGINES = 2
) (
  input clk,
  input rst,
  input scan_en,

  input [ENGINES-1:0] done_valid,
  output logic [ENGINES-1:0] done_ready,
  input [ENGINES-1:0] done_last,
  input [ENGINES*6-1:0] done_slot,
  input [ENGINES*256-1:0] done_data,
  input [ENGINES*64-1:0] done_desc,

  output hdr_out_tvalid,
  input hdr_out_tready,
  output logic [255:0] hdr_out_tdata,
  output logic [63:0] hdr_out_tuser,
  output logic hdr_out_tlast,

  output logic slot_free,
  output logic event_hdr_out
);

  localparam int ENGINE_BITS = ENGINES > 2 ? 2 : 1;

  logic [1:0][ENGINES-1:0] request;
  logic [1:0][ENGINES-1:0] grant;
  logic [1:0][ENGINE_BITS-1:0] priority_engine;
  logic [ENGINES-1:0][5:0] pending_slot;
  logic [1:0] write;
  logic [1:0][5:0] write_slot;
  logic [1:0][255:0] write_data;
  logic [63:0] write_desc;
  logic [1:0] read;
  logic descriptor_read;
  logic [1:0] bank_enable;
  logic [1:0][5:0] bank_address;
  logic [1:0][255:0] bank_data;
  logic [255:0] release_beat;
  logic [63:0] filled;
  logic [63:0] head_desc;
  logic [5:0] head;
  logic releasing;
  logic need_second;
  logic first_arriving;
  logic second_arriving;
  logic out_valid;
  logic first_taken;
  logic second_taken;
  logic [255:0] second_beat;
  logic data_clk;
  logic second_clk;
  logic user_clk;

  // finished beats, first beats to bank 0 and second beats to bank 1,
  // each bank taking one engine a cycle in round robin
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      request[0][engine] = done_valid[engine] && !done_last[engine];
      request[1][engine] = done_valid[engine] && done_last[engine];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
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

  assign done_ready = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        priority_engine[bank] <= '0;
      end else begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (grant[bank][engine])
            priority_engine[bank] <= ENGINE_BITS'((engine + 1) % ENGINES);
        end
      end
    end
  end

  // the second beat goes to the slot that came with the first
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[0][engine])
        pending_slot[engine] <= done_slot[engine*6 +: 6];
    end
  end

  always_comb begin
    write[0] = grant[0] != '0;
    write[1] = grant[1] != '0;
    write_slot = '0;
    write_data = '0;
    write_desc = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      write_slot[0] = write_slot[0] | ({6{grant[0][engine]}} & done_slot[engine*6 +: 6]);
      write_slot[1] = write_slot[1] | ({6{grant[1][engine]}} & pending_slot[engine]);
      write_data[0] = write_data[0] | ({256{grant[0][engine]}} & done_data[engine*256 +: 256]);
      write_data[1] = write_data[1] | ({256{grant[1][engine]}} & done_data[engine*256 +: 256]);
      write_desc = write_desc | ({64{grant[0][engine]}} & done_desc[engine*64 +: 64]);
    end
  end

  // release in slot order, bank 0 then bank 1, each read in a cycle without a write to it
  assign read[0] = !write[0] && filled[head] && !releasing && !out_valid;
  assign read[1] = !write[1] && need_second;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = write[bank] || read[bank];
    assign bank_address[bank] = write[bank] ? write_slot[bank] : head;

    ppe_sram_64x256 u_bank (
      .clk(clk),
      .test_enable(scan_en),
      .enable(bank_enable[bank]),
      .write(write[bank]),
      .address(bank_address[bank]),
      .write_data(write_data[bank]),
      .read_data(bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      head <= '0;
      releasing <= 1'b0;
      need_second <= 1'b0;
      first_arriving <= 1'b0;
      second_arriving <= 1'b0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (write[1] && write_slot[1] == 6'(slot))
          filled[slot] <= 1'b1;
        else if (read[1] && head == 6'(slot))
          filled[slot] <= 1'b0;
      end
      if (read[1])
        head <= head + 6'd1;
      if (read[0])
        releasing <= 1'b1;
      else if (second_arriving)
        releasing <= 1'b0;
      if (read[0])
        need_second <= 1'b1;
      else if (read[1])
        need_second <= 1'b0;
      first_arriving <= read[0];
      second_arriving <= read[1];
    end
  end

  // descriptor store
  // the head slot is read one cycle ahead of the release that takes its word,
  // in every cycle in which the head is filled or a second beat arrives, since
  // a release can follow only those. The head moves only with a second beat,
  // two cycles or more before the next release, and a slot's descriptor is
  // written before its second beat marks it filled, so the early read returns
  // the word that the release would have read.
  assign descriptor_read = filled[head] || write[1];

  ppe_regfile_64x64 u_descriptors (
    .clk(clk),
    .test_enable(scan_en),
    .write(write[0]),
    .write_address(write_slot[0]),
    .write_data(write_desc),
    .read(descriptor_read),
    .read_address(head),
    .read_data(head_desc)
  );

  // one beat a cycle travels to the output stage by the east pins
  assign release_beat = second_arriving ? bank_data[1] : bank_data[0];

  // output stage, both beats held before the first is offered
  assign first_taken = out_valid && !hdr_out_tlast && hdr_out_tready;
  assign second_taken = out_valid && hdr_out_tlast && hdr_out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      hdr_out_tlast <= 1'b0;
      slot_free <= 1'b0;
      event_hdr_out <= 1'b0;
    end else begin
      if (second_arriving)
        out_valid <= 1'b1;
      else if (second_taken)
        out_valid <= 1'b0;
      if (second_arriving)
        hdr_out_tlast <= 1'b0;
      else if (first_taken)
        hdr_out_tlast <= 1'b1;
      slot_free <= second_taken;
      event_hdr_out <= second_taken;
    end
  end

  ppe_clock_gate u_data_gate (
    .clk(clk),
    .enable(first_arriving || first_taken),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  ppe_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_arriving),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  ppe_clock_gate u_user_gate (
    .clk(clk),
    .enable(read[0] || first_taken),
    .test_enable(scan_en),
    .gated_clk(user_clk)
  );

  always_ff @(posedge data_clk)
    hdr_out_tdata <= first_arriving ? release_beat : second_beat;

  always_ff @(posedge second_clk)
    second_beat <= release_beat;

  // the descriptor goes with the first beat, zero with the second
  always_ff @(posedge user_clk)
    hdr_out_tuser <= out_valid ? 64'd0 : head_desc;

  assign hdr_out_tvalid = out_valid && !rst;

endmodule
