module ppe_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         fetch_req,
  output logic [9:0]   fetch_pc,
  input  logic         fetch_gnt,
  input  logic [127:0] fetch_bundle,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_last,
  input  logic [255:0] hdr_data,
  input  logic [63:0]  hdr_desc,
  input  logic [5:0]   hdr_slot,
  output logic         hdr_room,
  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_last,
  output logic [5:0]   done_slot,
  output logic [255:0] done_data,
  output logic [63:0]  done_desc,
  output logic         lkreq_valid,
  input  logic         lkreq_ready,
  output logic [3:0]   lkreq_thread,
  output logic         lkreq_slot,
  output logic [151:0] lkreq_key,
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_thread,
  input  logic         rsp_slot,
  input  logic [127:0] rsp_data,
  input  logic [159:0] dispatch_table,
  input  logic [511:0] const_table
);

  localparam logic [2:0] OP_LKUP = 3'd3;
  localparam logic [2:0] OP_LKWAIT = 3'd4;
  localparam logic [2:0] OP_WAIT = 3'd5;
  localparam logic [2:0] OP_DONE = 3'd6;

  // valid bits of a register set: context words, window beats, result slots, descriptor
  localparam int V_BEAT = 4;
  localparam int V_RESULT = 6;
  localparam int V_DESC = 8;

  logic fetch_on;
  logic f2_valid;
  logic [9:0] f2_pc;
  logic [2:0] queue_valid;
  logic [2:0][127:0] queue_bundle;
  logic [2:0][9:0] queue_pc;
  logic [1:0] queue_count;
  logic [127:0] d_bundle;
  logic [9:0] d_pc;

  logic [2:0] d_op;
  logic d_lookup;
  logic d_park;
  logic [1:0] d_alu_reads;
  logic [1:0] d_compare;
  logic d_rewrite;
  logic [4:0][5:0] d_source;
  logic [4:0] d_source_used;
  logic [8:0] d_needs;
  logic d_interlock;
  logic d_lookup_busy;
  logic stall;
  logic shift;
  logic issue;
  logic park;
  logic switch_now;
  logic switched;
  logic kill;
  logic kill_behind;
  logic arrival;
  logic start;
  logic fetch_switch;
  logic [9:0] switch_pc;
  logic flag_load;
  logic [15:0] flag_value;

  logic x_valid;
  logic [9:0] x_resume_pc;
  logic [2:0] x_op;
  logic x_slot;
  logic x_lookup;
  logic x_park;
  logic w_park;
  logic w_done;

  logic redirect;
  logic [15:0] flags;
  logic [1:0] compare_result;
  logic [31:0] x_write_mask;
  logic [3:0] write_words;
  logic [1:0] write_beats;
  logic write_desc;
  logic [151:0] key;

  logic [3:0] active_thread;
  logic active_occupied;
  logic [9:0] active_pc;
  logic [9:0] shadow_pc;
  logic [15:0] active_flags;
  logic [15:0] shadow_flags;
  logic park_switch;
  logic park_hold;
  logic [8:0] active_valid;

  logic swap;
  logic [1023:0] active_registers;
  logic [511:0] active_window;
  logic [63:0] active_desc;
  logic [1023:0] shadow_registers;
  logic [511:0] shadow_window;
  logic [255:0] shadow_results;
  logic [63:0] shadow_desc;
  logic [3:0] load_context;
  logic [255:0] context_data;
  logic [1:0] load_beat;
  logic [255:0] window_data;
  logic [1:0] load_result;
  logic [127:0] result_data;
  logic load_desc;
  logic [63:0] desc_data;

  logic context_enable;
  logic context_write;
  logic [5:0] context_address;
  logic [255:0] context_wdata;
  logic [255:0] context_rdata;
  logic window_enable;
  logic window_write;
  logic [5:0] window_address;
  logic [255:0] window_wdata;
  logic [255:0] window_rdata;
  logic result_enable;
  logic result_write;
  logic [5:0] result_address;
  logic [255:0] result_wdata;
  logic [255:0] result_rdata;

  // fetch
  // A request is made only while the bundle queue has room for it and for
  // the bundle already on its way, so a stall in d never loses a bundle.
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign fetch_req = fetch_on && 3'(queue_count) + 3'(f2_valid) <= 3'd2 && !rst;

  always_ff @(posedge clk) begin
    if (rst)
      f2_valid <= 1'b0;
    else
      f2_valid <= fetch_req && fetch_gnt && !kill;
    f2_pc <= fetch_pc;
  end

  // bundle queue, entry 0 is the d stage
  // A taken branch empties the whole queue. A thread switch empties the
  // entries behind the park bundle, which leaves d on its own.
  assign kill = redirect || kill_behind;
  assign kill_behind = switch_now || (park && !switched && !park_switch);
  assign arrival = f2_valid && !kill;

  // The queue shifts and loads its data as if no branch were taken, because
  // a taken branch clears the valid bits anyway. That keeps the branch
  // decision away from the clock gates.
  assign shift = queue_valid[0] && !stall;

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic [127:0] bundle;
    logic [9:0] pc;
    logic take_next;
    logic at_tail;
    logic gated_clk;

    if (entry < 2) begin : g_shift
      assign take_next = shift && queue_valid[entry + 1];
    end else begin : g_last
      assign take_next = 1'b0;
    end

    assign at_tail = 2'(entry) == queue_count - 2'(shift);

    always_ff @(posedge clk) begin
      if (rst || redirect || (kill_behind && (entry != 0 || issue)))
        queue_valid[entry] <= 1'b0;
      else if (take_next || (arrival && at_tail))
        queue_valid[entry] <= 1'b1;
      else if (issue)
        queue_valid[entry] <= 1'b0;
    end

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(take_next || (f2_valid && at_tail)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    if (entry < 2) begin : g_shift_data
      always_ff @(posedge gated_clk) begin
        if (take_next) begin
          bundle <= queue_bundle[entry + 1];
          pc <= queue_pc[entry + 1];
        end else begin
          bundle <= fetch_bundle;
          pc <= f2_pc;
        end
      end
    end else begin : g_last_data
      always_ff @(posedge gated_clk) begin
        bundle <= fetch_bundle;
        pc <= f2_pc;
      end
    end

    assign queue_bundle[entry] = bundle;
    assign queue_pc[entry] = pc;
  end

  assign d_bundle = queue_bundle[0];
  assign d_pc = queue_pc[0];

  // d stage decode
  assign d_op = d_bundle[127:125];
  assign d_lookup = d_op == OP_LKUP || d_op == OP_LKWAIT;
  assign d_park = d_op == OP_LKWAIT || d_op == OP_WAIT || d_op == OP_DONE;
  assign d_alu_reads[1] = d_bundle[71:68] >= 4'd1 && d_bundle[71:68] <= 4'd12;
  assign d_alu_reads[0] = d_bundle[50:47] >= 4'd1 && d_bundle[50:47] <= 4'd12;
  assign d_compare[1] = d_bundle[71:68] >= 4'd8 && d_bundle[71:68] <= 4'd12;
  assign d_compare[0] = d_bundle[50:47] >= 4'd8 && d_bundle[50:47] <= 4'd12;
  assign d_rewrite = d_bundle[86:83] != 4'd0;

  assign d_source[0] = d_bundle[41:36];
  assign d_source[1] = d_bundle[35:30];
  assign d_source[2] = d_bundle[62:57];
  assign d_source[3] = d_bundle[56:51];
  assign d_source[4] = d_bundle[77:72];
  assign d_source_used = {d_rewrite, d_alu_reads[1], d_alu_reads[1], d_alu_reads[0], d_alu_reads[0]};

  // words of the active set that the bundle reads or writes
  always_comb begin
    d_needs = '0;
    for (int port = 0; port < 5; port++) begin
      if (d_source_used[port]) begin
        if (d_source[port] < 6'd32)
          d_needs[int'(d_source[port][4:3])] = 1'b1;
        else if (d_source[port] == 6'd48 || d_source[port] == 6'd49)
          d_needs[V_DESC] = 1'b1;
        else if (d_source[port] >= 6'd50 && d_source[port] <= 6'd53)
          d_needs[V_RESULT] = 1'b1;
        else if (d_source[port] >= 6'd54 && d_source[port] <= 6'd57)
          d_needs[V_RESULT + 1] = 1'b1;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (d_bundle[15*slot + 14]) begin
        d_needs[int'(d_bundle[15*slot + 13 -: 2])] = 1'b1;
        if (d_bundle[15*slot + 8 -: 4] <= 4'd7)
          d_needs[V_BEAT] = 1'b1;
        if (d_bundle[15*slot + 8 -: 4] >= 4'd7)
          d_needs[V_BEAT + 1] = 1'b1;
      end
    end
    if (d_alu_reads[1] && d_bundle[71:68] <= 4'd7)
      d_needs[int'(d_bundle[67:66])] = 1'b1;
    if (d_alu_reads[0] && d_bundle[50:47] <= 4'd7)
      d_needs[int'(d_bundle[46:45])] = 1'b1;
    if (d_rewrite && !d_bundle[82])
      d_needs[V_BEAT + 32'(d_bundle[81])] = 1'b1;
    if (d_rewrite && d_bundle[82:79] == 4'b1000)
      d_needs[V_DESC] = 1'b1;
    if (d_lookup)
      d_needs[3] = 1'b1;
    if (d_park)
      d_needs = '1;
  end

  // a register or the descriptor written by the bundle in x is read one cycle later
  always_comb begin
    d_interlock = d_lookup && x_write_mask[28:24] != '0;
    for (int port = 0; port < 5; port++) begin
      if (d_source_used[port] && d_source[port] < 6'd32 && x_write_mask[d_source[port][4:0]])
        d_interlock = 1'b1;
      if (d_source_used[port] && d_source[port][5:1] == 5'b11000 && write_desc)
        d_interlock = 1'b1;
    end
  end

  // A lookup leaves d only if the request queue can take it in x. The queue
  // fills only through this engine, so room seen now is still there then.
  assign d_lookup_busy = d_lookup && (!lkreq_ready || x_lookup);

  // bundles of the next thread wait in d until the park has left w and the sets are swapped
  assign stall = d_interlock || (d_needs & ~active_valid) != '0 || d_lookup_busy || (d_park && park_hold)
                 || x_park || w_park;
  assign issue = shift && !redirect;
  assign park = issue && d_park;

  // thread switch
  // The fetch turns to the thread in the shadow set as soon as a park
  // reaches d, stalled or not, so that no stall condition lies on the way
  // to the fetch address. With no thread there, fetch stops when the park
  // leaves d and starts again once a thread is loaded into the active set.
  assign switch_now = queue_valid[0] && d_park && park_switch && !switched && !x_park && !w_park;
  assign start = !fetch_on && active_occupied && !x_park && !w_park;
  assign fetch_switch = switch_now || start;
  assign switch_pc = start ? active_pc : shadow_pc;

  always_ff @(posedge clk) begin
    if (rst)
      switched <= 1'b0;
    else
      switched <= (switched || switch_now) && !issue && !redirect;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fetch_on <= 1'b0;
    else if (start)
      fetch_on <= 1'b1;
    else if (park && !switched && !park_switch)
      fetch_on <= 1'b0;
  end

  assign flag_load = swap || start;
  assign flag_value = swap ? shadow_flags : active_flags;

  // x and w stages
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      w_park <= 1'b0;
    end else begin
      x_valid <= issue;
      w_park <= x_park;
    end
    x_op <= d_op;
    x_resume_pc <= d_pc + 10'd1;
    x_slot <= d_bundle[107];
    w_done <= x_op == OP_DONE;
  end

  assign x_lookup = x_valid && (x_op == OP_LKUP || x_op == OP_LKWAIT);
  assign x_park = x_valid && (x_op == OP_LKWAIT || x_op == OP_WAIT || x_op == OP_DONE);
  assign swap = w_park;

  // lookup request, with the key as the bundle in x reads it
  assign lkreq_valid = x_lookup && !rst;
  assign lkreq_thread = active_thread;
  assign lkreq_slot = x_slot;
  assign lkreq_key = key;

  ppe_branch u_branch (
    .clk(clk),
    .rst(rst),
    .d_op(d_op),
    .d_flag_hi(d_bundle[124:121]),
    .d_flag_lo(d_bundle[120:117]),
    .d_target1(d_bundle[116:107]),
    .d_target2(d_bundle[106:97]),
    .d_target3(d_bundle[96:87]),
    .d_compare(d_compare),
    .d_compare_flag0(d_bundle[45:42]),
    .d_compare_flag1(d_bundle[66:63]),
    .x_valid(x_valid),
    .compare_result(compare_result),
    .flag_load(flag_load),
    .flag_value(flag_value),
    .flags(flags),
    .fetch_advance(fetch_req && fetch_gnt),
    .fetch_switch(fetch_switch),
    .switch_pc(switch_pc),
    .redirect(redirect),
    .fetch_pc(fetch_pc)
  );

  ppe_datapath #(
    .ENGINE_ID(ENGINE_ID)
  ) u_datapath (
    .clk(clk),
    .scan_en(scan_en),
    .d_bundle(d_bundle[86:0]),
    .thread(active_thread),
    .const_table(const_table),
    .x_valid(x_valid),
    .compare_result(compare_result),
    .x_write_mask(x_write_mask),
    .write_words(write_words),
    .write_beats(write_beats),
    .write_desc(write_desc),
    .key(key),
    .swap(swap),
    .shadow_registers(shadow_registers),
    .shadow_window(shadow_window),
    .shadow_results(shadow_results),
    .shadow_desc(shadow_desc),
    .active_registers(active_registers),
    .active_window(active_window),
    .active_desc(active_desc),
    .load_context(load_context),
    .context_data(context_data),
    .load_beat(load_beat),
    .window_data(window_data),
    .load_result(load_result),
    .result_data(result_data),
    .load_desc(load_desc),
    .desc_data(desc_data)
  );

  ppe_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_last(hdr_last),
    .hdr_data(hdr_data),
    .hdr_desc(hdr_desc),
    .hdr_slot(hdr_slot),
    .hdr_room(hdr_room),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_last(done_last),
    .done_slot(done_slot),
    .done_data(done_data),
    .done_desc(done_desc),
    .rsp_valid(rsp_valid),
    .rsp_thread(rsp_thread),
    .rsp_slot(rsp_slot),
    .rsp_data(rsp_data),
    .dispatch_table(dispatch_table),
    .lookup_issue(x_lookup),
    .lookup_slot(x_slot),
    .park(x_park),
    .resume_pc(x_resume_pc),
    .park_pending(x_park || w_park),
    .swap(swap),
    .swap_done(w_done),
    .flags(flags),
    .active_thread(active_thread),
    .active_occupied(active_occupied),
    .active_pc(active_pc),
    .active_flags(active_flags),
    .shadow_pc(shadow_pc),
    .shadow_flags(shadow_flags),
    .park_switch(park_switch),
    .park_hold(park_hold),
    .active_valid(active_valid),
    .write_words(write_words),
    .write_beats(write_beats),
    .write_desc(write_desc),
    .active_registers(active_registers),
    .active_window(active_window),
    .active_desc(active_desc),
    .shadow_registers(shadow_registers),
    .shadow_window(shadow_window),
    .shadow_results(shadow_results),
    .shadow_desc(shadow_desc),
    .load_context(load_context),
    .context_data(context_data),
    .load_beat(load_beat),
    .window_data(window_data),
    .load_result(load_result),
    .result_data(result_data),
    .load_desc(load_desc),
    .desc_data(desc_data),
    .context_enable(context_enable),
    .context_write(context_write),
    .context_address(context_address),
    .context_wdata(context_wdata),
    .context_rdata(context_rdata),
    .window_enable(window_enable),
    .window_write(window_write),
    .window_address(window_address),
    .window_wdata(window_wdata),
    .window_rdata(window_rdata),
    .result_enable(result_enable),
    .result_write(result_write),
    .result_address(result_address),
    .result_wdata(result_wdata),
    .result_rdata(result_rdata)
  );

  // memories
  ppe_sram_64x256 u_context_ram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(context_enable),
    .write(context_write),
    .address(context_address),
    .write_data(context_wdata),
    .read_data(context_rdata)
  );

  ppe_sram_64x256 u_window_ram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(window_enable),
    .write(window_write),
    .address(window_address),
    .write_data(window_wdata),
    .read_data(window_rdata)
  );

  ppe_sram_64x256 u_result_ram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(result_enable),
    .write(result_write),
    .address(result_address),
    .write_data(result_wdata),
    .read_data(result_rdata)
  );

endmodule
