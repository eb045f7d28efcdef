module ppe_sched (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic          hdr_last,
  input  logic [255:0]  hdr_data,
  input  logic [63:0]   hdr_desc,
  input  logic [5:0]    hdr_slot,
  output logic          hdr_room,

  output logic          done_valid,
  input  logic          done_ready,
  output logic          done_last,
  output logic [5:0]    done_slot,
  output logic [255:0]  done_data,
  output logic [63:0]   done_desc,

  input  logic          rsp_valid,
  input  logic [3:0]    rsp_thread,
  input  logic          rsp_slot,
  input  logic [127:0]  rsp_data,

  input  logic [159:0]  dispatch_table,

  input  logic          lookup_issue,
  input  logic          lookup_slot,
  input  logic          park,
  input  logic [9:0]    resume_pc,
  input  logic          park_pending,
  input  logic          swap,
  input  logic          swap_done,
  input  logic [15:0]   flags,
  output logic [3:0]    active_thread,
  output logic          active_occupied,
  output logic [9:0]    active_pc,
  output logic [15:0]   active_flags,
  output logic [9:0]    shadow_pc,
  output logic [15:0]   shadow_flags,
  output logic          park_switch,
  output logic          park_hold,
  output logic [8:0]    active_valid,
  input  logic [3:0]    write_words,
  input  logic [1:0]    write_beats,
  input  logic          write_desc,

  input  logic [1023:0] active_registers,
  input  logic [511:0]  active_window,
  input  logic [63:0]   active_desc,
  output logic [1023:0] shadow_registers,
  output logic [511:0]  shadow_window,
  output logic [255:0]  shadow_results,
  output logic [63:0]   shadow_desc,
  output logic [3:0]    load_context,
  output logic [255:0]  context_data,
  output logic [1:0]    load_beat,
  output logic [255:0]  window_data,
  output logic [1:0]    load_result,
  output logic [127:0]  result_data,
  output logic          load_desc,
  output logic [63:0]   desc_data,

  output logic          context_enable,
  output logic          context_write,
  output logic [5:0]    context_address,
  output logic [255:0]  context_wdata,
  input  logic [255:0]  context_rdata,
  output logic          window_enable,
  output logic          window_write,
  output logic [5:0]    window_address,
  output logic [255:0]  window_wdata,
  input  logic [255:0]  window_rdata,
  output logic          result_enable,
  output logic          result_write,
  output logic [5:0]    result_address,
  output logic [255:0]  result_wdata,
  input  logic [255:0]  result_rdata
);

  // valid and dirty bits of a set: context words 3:0, window beats 5:4,
  // result slots 7:6 (valid only), descriptor 8 (dirty bit 6)
  typedef enum logic [1:0] {
    SHADOW_FREE,
    SHADOW_NEXT,
    SHADOW_SAVE,
    SHADOW_DONE
  } shadow_state_t;

  logic [15:0] current_window;
  logic [15:0][1:0] window_taken;
  logic [15:0][1:0] window_full;
  logic [15:0] fresh;
  logic [15:0][1:0] outstanding;
  logic [15:0][3:0] live;
  logic [15:0][9:0] thread_pc;
  logic [15:0][15:0] thread_flags;
  logic [15:0][1:0][5:0] egress_slot;
  logic [15:0][1:0][3:0] dispatch_class;

  logic [3:0] shadow_thread;
  shadow_state_t shadow_state;
  logic [8:0] shadow_valid;
  logic [6:0] active_dirty;
  logic [6:0] shadow_dirty;
  logic [3:0][255:0] shadow_context;
  logic [1:0][255:0] shadow_beat;
  logic [1:0][127:0] shadow_result;
  logic [63:0] shadow_descriptor;

  logic [15:0] resident;
  logic [15:0] ready;
  logic [15:0] unpicked;
  logic [15:0] from_pointer;
  logic [3:0] first_from_pointer;
  logic [3:0] first_overall;
  logic [3:0] round_robin;
  logic [3:0] pick_thread;
  logic any_ready;
  logic pick_active;
  logic pick_shadow;
  logic pick;
  logic [8:0] pick_valid;

  logic transfer_open;
  logic [3:0] transfer_thread;
  logic transfer_window;
  logic desc_pending;
  logic [63:0] desc_buffer;
  logic desc_closing;
  logic [15:0] idle_thread;
  logic [15:0] half_thread;
  logic [3:0] first_idle;
  logic [3:0] first_half;
  logic [15:0][1:0] taken_after;
  logic offered;
  logic accept_first;
  logic [3:0] chosen_thread;
  logic chosen_window;
  logic room;
  logic first_beat;
  logic second_beat;
  logic desc_write;
  logic fill_done;
  logic [3:0] fill_thread;
  logic fill_window;

  logic context_landing;
  logic context_landing_shadow;
  logic [1:0] context_landing_word;
  logic beat_landing;
  logic beat_landing_shadow;
  logic beat_landing_index;
  logic result_landing;
  logic result_landing_shadow;
  logic [1:0] result_landing_kind;

  logic context_to_shadow;
  logic context_to_active;
  logic beat_to_shadow;
  logic beat_to_active;
  logic result_to_shadow;
  logic result_to_active;
  logic zero_fill;
  logic [3:0] active_live;
  logic [3:0] shadow_live;
  logic [8:0] active_need;
  logic [8:0] shadow_need;
  logic [3:0] shadow_zero;
  logic [8:0] active_landed;
  logic [8:0] shadow_landed;
  logic [3:0] load_context_shadow;
  logic [1:0] load_beat_shadow;
  logic [1:0] load_result_shadow;
  logic load_desc_shadow;

  logic context_read_active;
  logic context_save;
  logic context_read_shadow;
  logic [1:0] context_word;
  logic [1:0] save_word;
  logic window_read_active;
  logic window_save;
  logic window_read_shadow;
  logic read_beat;
  logic save_beat;
  logic result_read_active;
  logic desc_save;
  logic result_read_shadow;
  logic [1:0] read_kind;
  logic [6:0] saved;
  logic [3:0] read_thread;
  logic beat_write;
  logic desc_clk;

  // threads that can be dispatched
  always_comb begin
    for (int thread = 0; thread < 16; thread++) begin
      resident[thread] = (active_occupied && active_thread == 4'(thread))
                         || ((shadow_state == SHADOW_NEXT || shadow_state == SHADOW_SAVE) && shadow_thread == 4'(thread));
      ready[thread] = window_full[thread][current_window[thread]] && outstanding[thread] == 2'd0 && !resident[thread];
    end
  end

  // next thread to dispatch, chosen a cycle ahead
  // A ready thread stays ready until it is picked, so the choice made from
  // registered state is still good one cycle later. Round robin runs from the
  // thread after the last one picked.
  assign unpicked = ready & ~(pick ? 16'(1) << pick_thread : 16'd0);

  always_comb begin
    for (int thread = 0; thread < 16; thread++)
      from_pointer[thread] = unpicked[thread] && 4'(thread) >= round_robin;
    first_from_pointer = '0;
    first_overall = '0;
    for (int thread = 15; thread >= 0; thread--) begin
      if (from_pointer[thread])
        first_from_pointer = 4'(thread);
      if (unpicked[thread])
        first_overall = 4'(thread);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_ready <= 1'b0;
      round_robin <= '0;
    end else begin
      any_ready <= unpicked != '0;
      if (pick)
        round_robin <= pick_thread + 4'd1;
    end
  end

  always_ff @(posedge clk)
    pick_thread <= from_pointer != '0 ? first_from_pointer : first_overall;

  // a ready thread goes to the active set if it is empty, else to a free shadow set
  assign pick_active = !active_occupied && any_ready;
  assign pick_shadow = active_occupied && shadow_state == SHADOW_FREE && any_ready && !park_pending;
  assign pick = pick_active || pick_shadow;
  assign pick_valid = fresh[pick_thread] ? 9'b011000000 : 9'b000000000;

  // a park waits while the shadow set is being emptied or is about to take a thread
  assign park_switch = shadow_state == SHADOW_NEXT;
  assign park_hold = shadow_state == SHADOW_SAVE || shadow_state == SHADOW_DONE
                     || (shadow_state == SHADOW_FREE && any_ready);

  assign active_pc = thread_pc[active_thread];
  assign active_flags = thread_flags[active_thread];
  assign shadow_pc = thread_pc[shadow_thread];
  assign shadow_flags = thread_flags[shadow_thread];

  // set occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      active_occupied <= 1'b0;
      active_thread <= '0;
      shadow_state <= SHADOW_FREE;
      shadow_thread <= '0;
    end else begin
      if (swap) begin
        active_occupied <= shadow_state == SHADOW_NEXT;
        active_thread <= shadow_thread;
      end else if (pick_active) begin
        active_occupied <= 1'b1;
        active_thread <= pick_thread;
      end
      if (swap) begin
        shadow_thread <= active_thread;
        shadow_state <= swap_done ? SHADOW_DONE : SHADOW_SAVE;
      end else if (pick_shadow) begin
        shadow_thread <= pick_thread;
        shadow_state <= SHADOW_NEXT;
      end else if (shadow_state == SHADOW_DONE && done_ready && done_last) begin
        shadow_state <= SHADOW_FREE;
      end else if (shadow_state == SHADOW_SAVE && (shadow_dirty & ~saved) == '0) begin
        shadow_state <= SHADOW_FREE;
      end
    end
  end

  // valid and dirty bits
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= '0;
      shadow_valid <= '0;
      active_dirty <= '0;
      shadow_dirty <= '0;
    end else if (swap) begin
      active_valid <= shadow_valid | active_landed;
      shadow_valid <= active_valid;
      active_dirty <= '0;
      shadow_dirty <= swap_done ? '0 : active_dirty;
    end else begin
      if (pick_active) begin
        active_valid <= pick_valid;
        active_dirty <= '0;
      end else begin
        active_valid <= active_valid | active_landed;
        active_dirty <= active_dirty | {write_desc, write_beats, write_words};
      end
      if (pick_shadow)
        shadow_valid <= pick_valid;
      else
        shadow_valid <= shadow_valid | shadow_landed;
      shadow_dirty <= shadow_dirty & ~saved;
    end
  end

  // per-thread state
  always_ff @(posedge clk) begin
    if (rst) begin
      current_window <= '0;
      window_taken <= '0;
      window_full <= '0;
      fresh <= '1;
      outstanding <= '0;
    end else begin
      for (int thread = 0; thread < 16; thread++) begin
        if (first_beat && chosen_thread == 4'(thread))
          window_taken[thread][chosen_window] <= 1'b1;
        if (fill_done && fill_thread == 4'(thread))
          window_full[thread][fill_window] <= 1'b1;
        if (swap && swap_done && active_thread == 4'(thread)) begin
          window_taken[thread][current_window[thread]] <= 1'b0;
          window_full[thread][current_window[thread]] <= 1'b0;
          current_window[thread] <= !current_window[thread];
          fresh[thread] <= 1'b1;
        end
        if (pick && pick_thread == 4'(thread))
          fresh[thread] <= 1'b0;
        for (int slot = 0; slot < 2; slot++) begin
          if (lookup_issue && active_thread == 4'(thread) && lookup_slot == 1'(slot))
            outstanding[thread][slot] <= 1'b1;
          if (rsp_valid && rsp_thread == 4'(thread) && rsp_slot == 1'(slot))
            outstanding[thread][slot] <= 1'b0;
        end
      end
    end
  end

  // context words of the set occupants that are in memory, copied at the pick
  always_ff @(posedge clk) begin
    if (swap)
      active_live <= shadow_live;
    else if (pick_active)
      active_live <= fresh[pick_thread] ? 4'd0 : live[pick_thread];
    if (pick_shadow)
      shadow_live <= fresh[pick_thread] ? 4'd0 : live[pick_thread];
  end

  // context words in memory that belong to the current packet
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < 16; thread++) begin
      if (pick && pick_thread == 4'(thread) && fresh[thread])
        live[thread] <= '0;
      else if (context_save && shadow_thread == 4'(thread))
        live[thread][save_word] <= 1'b1;
    end
  end

  // program counter and flags of each thread
  for (genvar thread = 0; thread < 16; thread++) begin : g_thread
    logic [9:0] pc;
    logic [15:0] flag_copy;
    logic start_packet;
    logic pc_clk;
    logic flag_clk;

    assign start_packet = pick && pick_thread == 4'(thread) && fresh[thread];

    ppe_clock_gate u_pc_gate (
      .clk(clk),
      .enable(start_packet || (park && active_thread == 4'(thread))),
      .test_enable(scan_en),
      .gated_clk(pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      if (start_packet)
        pc <= dispatch_table[dispatch_class[thread][current_window[thread]]*10 +: 10];
      else
        pc <= resume_pc;
    end

    ppe_clock_gate u_flag_gate (
      .clk(clk),
      .enable(start_packet || (swap && active_thread == 4'(thread))),
      .test_enable(scan_en),
      .gated_clk(flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (start_packet)
        flag_copy <= '0;
      else
        flag_copy <= flags;
    end

    for (genvar window = 0; window < 2; window++) begin : g_window
      logic [5:0] slot;
      logic [3:0] class_code;
      logic window_clk;

      ppe_clock_gate u_window_gate (
        .clk(clk),
        .enable(offered && chosen_thread == 4'(thread) && chosen_window == 1'(window)),
        .test_enable(scan_en),
        .gated_clk(window_clk)
      );

      always_ff @(posedge window_clk) begin
        slot <= hdr_slot;
        class_code <= hdr_desc[3:0];
      end

      assign egress_slot[thread][window] = slot;
      assign dispatch_class[thread][window] = class_code;
    end

    assign thread_pc[thread] = pc;
    assign thread_flags[thread] = flag_copy;
  end

  // header transfer from the ingress
  // A thread with both windows free takes a header into its current window
  // and starts at once. Otherwise the header waits in a thread's next window.
  // The window is chosen a cycle ahead from registers alone. The choice is
  // stale in the cycle after a first beat, which always carries the second
  // beat, and right again for the next first beat.
  always_comb begin
    for (int thread = 0; thread < 16; thread++) begin
      idle_thread[thread] = !window_taken[thread][current_window[thread]];
      half_thread[thread] = !window_taken[thread][!current_window[thread]];
    end
    first_idle = '0;
    first_half = '0;
    for (int thread = 15; thread >= 0; thread--) begin
      if (idle_thread[thread])
        first_idle = 4'(thread);
      if (half_thread[thread])
        first_half = 4'(thread);
    end
  end

  always_comb begin
    taken_after = window_taken;
    if (first_beat)
      taken_after[chosen_thread][chosen_window] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      room <= 1'b0;
    else
      room <= taken_after != '1;
    if (idle_thread != '0) begin
      chosen_thread <= first_idle;
      chosen_window <= current_window[first_idle];
    end else begin
      chosen_thread <= first_half;
      chosen_window <= !current_window[first_half];
    end
  end

  assign offered = hdr_valid && !hdr_last && room;

  // beats are taken internally without the reset term, which only matters in
  // the first cycle of a reset and would otherwise lie on the memory pins
  assign accept_first = !transfer_open && !desc_pending && room;
  assign hdr_room = room && !rst;
  assign hdr_ready = !rst && (hdr_last ? transfer_open : accept_first);
  assign first_beat = hdr_valid && !hdr_last && accept_first;
  assign second_beat = hdr_valid && hdr_last && transfer_open;

  // the descriptor waits in a buffer for a cycle without a lookup response
  assign desc_write = desc_pending && !rsp_valid;
  assign fill_done = (second_beat && (!desc_pending || desc_write)) || (desc_closing && desc_write);
  assign fill_thread = transfer_thread;
  assign fill_window = transfer_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_open <= 1'b0;
      desc_pending <= 1'b0;
      desc_closing <= 1'b0;
    end else begin
      if (first_beat)
        transfer_open <= 1'b1;
      else if (second_beat)
        transfer_open <= 1'b0;
      if (first_beat)
        desc_pending <= 1'b1;
      else if (desc_write)
        desc_pending <= 1'b0;
      if (second_beat && desc_pending && !desc_write)
        desc_closing <= 1'b1;
      else if (desc_write)
        desc_closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      transfer_thread <= chosen_thread;
      transfer_window <= chosen_window;
      desc_buffer <= hdr_desc;
    end
  end

  // loads land in the cycle after their read
  // A load that lands in the cycle of a swap goes to the active set, where
  // its thread runs from the next cycle on.
  assign context_to_shadow = context_landing && context_landing_shadow && !swap;
  assign context_to_active = context_landing && !context_to_shadow;
  assign beat_to_shadow = beat_landing && beat_landing_shadow && !swap;
  assign beat_to_active = beat_landing && !beat_to_shadow;
  assign result_to_shadow = result_landing && result_landing_shadow && !swap;
  assign result_to_active = result_landing && !result_to_shadow;

  // context words never saved in this packet are zero, written over the idle load bus
  assign zero_fill = !context_landing && !swap;
  assign context_data = context_landing ? context_rdata : '0;
  assign window_data = window_rdata;
  assign result_data = result_rdata[127:0];
  assign desc_data = result_rdata[63:0];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      load_context[word] = (context_to_active && context_landing_word == 2'(word))
                           || (zero_fill && active_occupied && !active_valid[word] && !active_live[word]);
      shadow_zero[word] = shadow_state == SHADOW_NEXT && !shadow_valid[word] && !shadow_live[word];
      load_context_shadow[word] = (context_to_shadow && context_landing_word == 2'(word))
                                  || (zero_fill && shadow_zero[word]);
    end
    for (int beat = 0; beat < 2; beat++) begin
      load_beat[beat] = beat_to_active && beat_landing_index == 1'(beat);
      load_beat_shadow[beat] = beat_to_shadow && beat_landing_index == 1'(beat);
      load_result[beat] = result_to_active && result_landing_kind == 2'(beat);
      load_result_shadow[beat] = result_to_shadow && result_landing_kind == 2'(beat);
    end
    load_desc = result_to_active && result_landing_kind == 2'd2;
    load_desc_shadow = result_to_shadow && result_landing_kind == 2'd2;
  end

  assign active_landed = {load_desc, load_result, load_beat, load_context};
  assign shadow_landed = {load_desc_shadow, load_result_shadow, load_beat_shadow, load_context_shadow};

  // words still to be read, leaving out the one landing now
  always_comb begin
    active_need = '0;
    shadow_need = '0;
    if (active_occupied) begin
      active_need = ~active_valid;
      active_need[3:0] = active_need[3:0] & active_live;
    end
    if (shadow_state == SHADOW_NEXT) begin
      shadow_need = ~shadow_valid;
      shadow_need[3:0] = shadow_need[3:0] & shadow_live;
    end
    if (context_landing && !context_landing_shadow)
      active_need[int'(context_landing_word)] = 1'b0;
    if (context_landing && context_landing_shadow)
      shadow_need[int'(context_landing_word)] = 1'b0;
    if (beat_landing && !beat_landing_shadow)
      active_need[4 + 32'(beat_landing_index)] = 1'b0;
    if (beat_landing && beat_landing_shadow)
      shadow_need[4 + 32'(beat_landing_index)] = 1'b0;
    if (result_landing && !result_landing_shadow)
      active_need[6 + 32'(result_landing_kind)] = 1'b0;
    if (result_landing && result_landing_shadow)
      shadow_need[6 + 32'(result_landing_kind)] = 1'b0;
  end

  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    first_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [1:0] first_of_three(input logic [1:0] bits);
    first_of_three = bits[0] ? 2'd0 : bits[1] ? 2'd1 : 2'd2;
  endfunction

  // context memory: active loads, then saves, then shadow loads
  assign context_read_active = active_need[3:0] != '0;
  assign context_save = !context_read_active && shadow_state == SHADOW_SAVE && shadow_dirty[3:0] != '0;
  assign context_read_shadow = !context_read_active && !context_save && shadow_need[3:0] != '0;
  assign context_word = first_of_four(context_read_active ? active_need[2:0] : shadow_need[2:0]);
  assign save_word = first_of_four(shadow_dirty[2:0]);

  assign context_enable = context_read_active || context_save || context_read_shadow;
  assign context_write = context_save;
  assign context_address = context_save ? {shadow_thread, save_word}
                           : {context_read_active ? active_thread : shadow_thread, context_word};
  assign context_wdata = shadow_context[save_word];

  // window memory: ingress beats, then active loads, saves and shadow loads
  assign beat_write = first_beat || second_beat;
  assign window_read_active = !beat_write && active_need[5:4] != '0;
  assign window_save = !beat_write && !window_read_active && shadow_state == SHADOW_SAVE
                       && shadow_dirty[5:4] != '0;
  assign window_read_shadow = !beat_write && !window_read_active && !window_save
                              && shadow_need[5:4] != '0;
  assign read_beat = window_read_active ? !active_need[4] : !shadow_need[4];
  assign save_beat = !shadow_dirty[4];

  assign window_enable = beat_write || window_read_active || window_save || window_read_shadow;
  assign window_write = beat_write || window_save;

  always_comb begin
    if (first_beat)
      window_address = {chosen_thread, chosen_window, 1'b0};
    else if (second_beat)
      window_address = {transfer_thread, transfer_window, 1'b1};
    else if (window_save)
      window_address = {shadow_thread, current_window[shadow_thread], save_beat};
    else if (window_read_active)
      window_address = {active_thread, current_window[active_thread], read_beat};
    else
      window_address = {shadow_thread, current_window[shadow_thread], read_beat};
  end

  assign window_wdata = beat_write ? hdr_data : shadow_beat[save_beat];

  // lookup-result memory: responses, then descriptors from the ingress,
  // active loads, descriptor saves and shadow loads
  assign result_read_active = !rsp_valid && !desc_pending && active_need[8:6] != '0;
  assign desc_save = !rsp_valid && !desc_pending && !result_read_active && shadow_state == SHADOW_SAVE
                     && shadow_dirty[6];
  assign result_read_shadow = !rsp_valid && !desc_pending && !result_read_active && !desc_save
                              && shadow_need[8:6] != '0;
  assign read_kind = first_of_three(result_read_active ? active_need[7:6] : shadow_need[7:6]);
  assign read_thread = result_read_active ? active_thread : shadow_thread;

  assign result_enable = rsp_valid || desc_pending || result_read_active || desc_save || result_read_shadow;
  assign result_write = rsp_valid || desc_pending || desc_save;

  always_comb begin
    if (rsp_valid)
      result_address = {rsp_thread, 1'b0, rsp_slot};
    else if (desc_pending)
      result_address = {transfer_thread, 1'b1, transfer_window};
    else if (desc_save)
      result_address = {shadow_thread, 1'b1, current_window[shadow_thread]};
    else if (read_kind == 2'd2)
      result_address = {read_thread, 1'b1, current_window[read_thread]};
    else
      result_address = {read_thread, 1'b0, read_kind[0]};
  end

  always_comb begin
    result_wdata = '0;
    if (rsp_valid)
      result_wdata[127:0] = rsp_data;
    else if (desc_pending)
      result_wdata[63:0] = desc_buffer;
    else
      result_wdata[63:0] = shadow_descriptor;
  end

  assign saved[3:0] = context_save ? 4'(1) << save_word : 4'd0;
  assign saved[5:4] = window_save ? 2'(1) << save_beat : 2'd0;
  assign saved[6] = desc_save;

  // reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      context_landing <= 1'b0;
      beat_landing <= 1'b0;
      result_landing <= 1'b0;
    end else begin
      context_landing <= context_read_active || context_read_shadow;
      beat_landing <= window_read_active || window_read_shadow;
      result_landing <= result_read_active || result_read_shadow;
    end
    context_landing_shadow <= context_read_shadow && !swap;
    context_landing_word <= context_word;
    beat_landing_shadow <= window_read_shadow && !swap;
    beat_landing_index <= read_beat;
    result_landing_shadow <= result_read_shadow && !swap;
    result_landing_kind <= read_kind;
  end

  // shadow set
  for (genvar word = 0; word < 4; word++) begin : g_shadow_context
    logic [255:0] value;
    logic gated_clk;

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(swap || load_context_shadow[word]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (swap)
        value <= active_registers[word*256 +: 256];
      else
        value <= context_data;
    end

    assign shadow_context[word] = value;
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_shadow_beat
    logic [255:0] value;
    logic gated_clk;

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(swap || load_beat_shadow[beat]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (swap)
        value <= active_window[beat*256 +: 256];
      else
        value <= window_rdata;
    end

    assign shadow_beat[beat] = value;
  end

  // results are never saved, so the outgoing thread's stay behind in the active set
  for (genvar slot = 0; slot < 2; slot++) begin : g_shadow_result
    logic [127:0] value;
    logic gated_clk;

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(load_result_shadow[slot]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= result_data;

    assign shadow_result[slot] = value;
  end

  ppe_clock_gate u_desc_gate (
    .clk(clk),
    .enable(swap || load_desc_shadow),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (swap)
      shadow_descriptor <= active_desc;
    else
      shadow_descriptor <= desc_data;
  end

  assign shadow_registers = shadow_context;
  assign shadow_window = shadow_beat;
  assign shadow_results = shadow_result;
  assign shadow_desc = shadow_descriptor;

  // finished header, from the shadow set
  always_ff @(posedge clk) begin
    if (swap && swap_done)
      done_slot <= egress_slot[active_thread][current_window[active_thread]];
  end

  // two beats, the descriptor and slot with the first
  always_ff @(posedge clk) begin
    if (rst)
      done_last <= 1'b0;
    else if (done_valid && done_ready)
      done_last <= !done_last;
  end

  assign done_valid = shadow_state == SHADOW_DONE && !rst;
  assign done_data = shadow_beat[done_last];
  assign done_desc = shadow_desc;

endmodule
