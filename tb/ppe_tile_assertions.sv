module ppe_sched_assertions (
  input logic clk,
  input logic rst,
  input logic swap,
  input logic [8:0] active_valid,
  input logic [8:0] shadow_valid,
  input logic [3:0] load_context,
  input logic [1:0] load_beat,
  input logic [1:0] load_result,
  input logic load_desc,
  input logic [3:0] write_words,
  input logic [1:0] write_beats,
  input logic write_desc
);

  logic [8:0] landed;
  logic [8:0] written;

  assign landed = {load_desc, load_result, load_beat, load_context};
  assign written = {write_desc, 2'b00, write_beats, write_words};

  // Both checks wait for a known reset, because the valid bits are unknown
  // before the first one. A load that lands in the cycle of a swap belongs to
  // the incoming thread, whose valid bits are still those of the shadow set.
  load_onto_valid_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (landed & (swap ? shadow_valid : active_valid)) == 9'd0)
    else $error("BENCH ERROR: a load lands on a valid word of the active set (landed %b, valid %b, swap %b)",
                $sampled(landed), $sampled(swap ? shadow_valid : active_valid), $sampled(swap));

  write_to_loading_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (written & ~active_valid) == 9'd0)
    else $error("BENCH ERROR: the bundle in x writes a word not yet loaded (written %b, valid %b)",
                $sampled(written), $sampled(active_valid));

endmodule

// a memory's output may be taken only in the cycle after a read of it
module ppe_memory_use_check (
  input logic clk,
  input logic rst,
  input logic read,
  input logic used
);

  logic read_before = 1'b0;

  always_ff @(posedge clk)
    read_before <= read;

  // The clock gate stops the macro between reads, so its output holds the last
  // word instead of going unknown, and only this check sees a stale use.
  output_used_after_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !used || read_before)
    else $error("BENCH ERROR: %m: memory output taken in a cycle that follows no read of the memory");

endmodule

module ppe_engine_memory_assertions #(
  parameter int ENGINE_ID = 0
) (
  input logic clk,
  input logic rst,

  input logic f2_valid,
  input logic [2:0] queue_at_tail,
  input logic [2:0] queue_take_next,
  input logic [1:0] bank_select,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write,

  input logic context_enable,
  input logic context_write,
  input logic context_landing,
  input logic [3:0] load_context,
  input logic [3:0] load_context_shadow,

  input logic window_enable,
  input logic window_write,
  input logic [1:0] load_beat,
  input logic [1:0] load_beat_shadow,

  input logic result_enable,
  input logic result_write,
  input logic [1:0] load_result,
  input logic [1:0] load_result_shadow,
  input logic load_desc,
  input logic load_desc_shadow
);

  logic fetch_load;

  // bundle queue entry at the tail taking fetch_bundle
  assign fetch_load = f2_valid && (queue_at_tail & ~queue_take_next) != '0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ppe_memory_use_check u_check (
      .clk(clk),
      .rst(rst),
      .read(bank_enable[bank] && !bank_write[bank]),
      .used(fetch_load && bank_select == 2'(bank))
    );
  end

  ppe_memory_use_check u_context_check (
    .clk(clk),
    .rst(rst),
    .read(context_enable && !context_write),
    .used(context_landing && (load_context | load_context_shadow) != '0)
  );

  ppe_memory_use_check u_window_check (
    .clk(clk),
    .rst(rst),
    .read(window_enable && !window_write),
    .used((load_beat | load_beat_shadow) != '0)
  );

  ppe_memory_use_check u_result_check (
    .clk(clk),
    .rst(rst),
    .read(result_enable && !result_write),
    .used((load_result | load_result_shadow) != '0 || load_desc || load_desc_shadow)
  );

endmodule

module ppe_code_read_assertions (
  input logic clk,
  input logic rst,
  input logic code_valid,
  input logic code_done,
  input logic req_write,
  input logic access,
  input logic access_write,
  input logic select_code,
  input logic [9:0] code_address,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write
);

  logic code_load;

  // ack_rdata taking code_rdata, a register read taking priority
  assign code_load = code_valid && code_done && !req_write && !(access && !access_write && !select_code);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ppe_memory_use_check u_check (
      .clk(clk),
      .rst(rst),
      .read(bank_enable[bank] && !bank_write[bank]),
      .used(code_load && code_address[1:0] == 2'(bank))
    );
  end

endmodule

module ppe_egress_assertions (
  input logic clk,
  input logic rst,
  input logic [1:0] bank_enable,
  input logic [1:0] write,
  input logic [1:0] read,
  input logic first_arriving,
  input logic second_arriving,
  input logic first_taken,
  input logic out_valid,
  input logic descriptor_read,
  input logic descriptor_write,
  input logic [5:0] descriptor_slot,
  input logic [63:0] descriptor_data,
  input logic [5:0] head,
  input logic [63:0] head_desc
);

  logic descriptor_load;
  logic [63:0] slot_desc [64];
  logic [63:0] slot_written = '0;

  // hdr_out_tdata takes bank 0 with the first beat, second_beat takes bank 1
  ppe_memory_use_check u_bank0_check (
    .clk(clk),
    .rst(rst),
    .read(bank_enable[0] && !write[0]),
    .used(first_arriving && !second_arriving)
  );

  ppe_memory_use_check u_bank1_check (
    .clk(clk),
    .rst(rst),
    .read(bank_enable[1] && !write[1]),
    .used(second_arriving)
  );

  // hdr_out_tuser taking head_desc
  assign descriptor_load = (read[0] || first_taken) && !out_valid;

  ppe_memory_use_check u_descriptor_check (
    .clk(clk),
    .rst(rst),
    .read(descriptor_read),
    .used(descriptor_load)
  );

  // copy of every word written to the descriptor store
  always_ff @(posedge clk) begin
    if (descriptor_write) begin
      slot_desc[descriptor_slot] <= descriptor_data;
      slot_written[descriptor_slot] <= 1'b1;
    end
  end

  // The head slot is read a cycle ahead of the release, so a write to it in
  // that cycle would leave the release with the old word.
  early_read_matches_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !descriptor_load || (slot_written[head] && head_desc == slot_desc[head]))
    else $error("BENCH ERROR: descriptor store read %016h for slot %0d, which holds %016h",
                $sampled(head_desc), $sampled(head), $sampled(slot_desc[head]));

endmodule

bind ppe_sched ppe_sched_assertions u_assertions (.*);

bind ppe_engine ppe_engine_memory_assertions #(
  .ENGINE_ID(ENGINE_ID)
) u_memory_assertions (
  .clk(clk),
  .rst(rst),
  .f2_valid(f2_valid),
  .queue_at_tail({g_queue[2].at_tail, g_queue[1].at_tail, g_queue[0].at_tail}),
  .queue_take_next({g_queue[2].take_next, g_queue[1].take_next, g_queue[0].take_next}),
  .bank_select(ppe_tile.u_ifetch.bank_select[ENGINE_ID]),
  .bank_enable(ppe_tile.u_ifetch.bank_enable),
  .bank_write(ppe_tile.u_ifetch.bank_write),
  .context_enable(context_enable),
  .context_write(context_write),
  .context_landing(u_sched.context_landing),
  .load_context(load_context),
  .load_context_shadow(u_sched.load_context_shadow),
  .window_enable(window_enable),
  .window_write(window_write),
  .load_beat(load_beat),
  .load_beat_shadow(u_sched.load_beat_shadow),
  .result_enable(result_enable),
  .result_write(result_write),
  .load_result(load_result),
  .load_result_shadow(u_sched.load_result_shadow),
  .load_desc(load_desc),
  .load_desc_shadow(u_sched.load_desc_shadow)
);

bind ppe_csr ppe_code_read_assertions u_code_read_assertions (
  .clk(clk),
  .rst(rst),
  .code_valid(code_valid),
  .code_done(code_done),
  .req_write(req_write),
  .access(access),
  .access_write(access_write),
  .select_code(select_code),
  .code_address(code_address),
  .bank_enable(ppe_tile.u_ifetch.bank_enable),
  .bank_write(ppe_tile.u_ifetch.bank_write)
);

bind ppe_egress ppe_egress_assertions u_assertions (
  .clk(clk),
  .rst(rst),
  .bank_enable(bank_enable),
  .write(write),
  .read(read),
  .first_arriving(first_arriving),
  .second_arriving(second_arriving),
  .first_taken(first_taken),
  .out_valid(out_valid),
  .descriptor_read(descriptor_read),
  .descriptor_write(u_descriptors.write),
  .descriptor_slot(u_descriptors.write_address),
  .descriptor_data(u_descriptors.write_data),
  .head(head),
  .head_desc(head_desc)
);
