  // helpers shared by the runs

  task automatic wait_core_reset_end_edge();
    do @(posedge clk); while (!(core_q1 && !core_q2));
  endtask

  task automatic wait_lite_reset_end_edge();
    do @(posedge lite_clk); while (!(lite_q1 && !lite_q2));
  endtask

  task automatic wait_outstanding(input int count);
    int outstanding;
    longint limit;
    limit = cycle + 20000;
    forever begin
      outstanding = 0;
      foreach (out_valid[t]) outstanding += int'(out_valid[t]);
      if (outstanding >= count) return;
      if (cycle > limit) begin
        error($sformatf("fewer than %0d lookups outstanding", count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // answers to tags with nothing outstanding, sent while the tile is idle
  task automatic inject_idle_stale(input int count);
    bit [7:0] tag;
    longint due;
    for (int i = 0; i < count; i++) begin
      tag = {2'(rng_lookup.range(0, engines - 1)), 4'(rng_lookup.next()), 2'(rng_lookup.range(0, 1))};
      due = allocate(cycle + 4 + 2 * longint'(i));
      response_at[due] = '{tag: tag, data: {4{rng_lookup.next()}}, answer: 1'b0};
    end
    wait_idle("after stale answers");
  endtask

  // Held answers go out two cycles apart. Threads with tag bit 3 set are
  // answered first on first_slot, while the threads with that bit clear still
  // wait on the same slot. Each answer on first_slot is followed by a duplicate
  // with other data while its thread still waits on the other slot, so the
  // duplicate must be dropped.
  task automatic release_in_order(input bit first_slot);
    bit held[256];
    bit [7:0] bases[$];
    bit [7:0] order[$];
    bit answers[$];
    longint due;

    foreach (held[t]) held[t] = 0;
    foreach (held_tags[i]) held[held_tags[i]] = 1;
    for (int t = 0; t < 256; t += 2) begin
      if (held[t] && held[t + 1]) bases.push_back(8'(t));
      else if (held[t] || held[t + 1]) order.push_back(8'(held[t] ? t : t + 1));
    end
    foreach (order[i]) answers.push_back(1'b1);

    for (int group = 1; group >= 0; group--) begin
      foreach (bases[i]) begin
        if (bases[i][3] != 1'(group)) continue;
        order.push_back(bases[i] | 8'(first_slot));
        answers.push_back(1'b1);
      end
      foreach (bases[i]) begin
        if (bases[i][3] != 1'(group)) continue;
        order.push_back(bases[i] | 8'(first_slot));
        answers.push_back(1'b0);
      end
    end
    for (int group = 1; group >= 0; group--) begin
      foreach (bases[i]) begin
        if (bases[i][3] != 1'(group)) continue;
        order.push_back(bases[i] | 8'(!first_slot));
        answers.push_back(1'b1);
      end
    end

    held_tags.delete();
    due = cycle + 2;
    foreach (order[i]) begin
      due = allocate(due);
      response_at[due] = '{tag: order[i],
                           data: answers[i] ? lookup_data(out_key[order[i]], lookup_seed) : {4{rng_lookup.next()}},
                           answer: answers[i]};
      due += 2;
    end
  endtask

  // A counter written before a core reset, with an odd or even number of
  // accesses completed since the last reset, must not be written again after it.
  task automatic write_counter_before_reset(input bit odd);
    bit [31:0] data;
    reg_write(A_CNT_FRAME_DROP, 32'h1234);
    exp_frame_drop = 32'h1234;
    if (lite_completed % 2 != int'(odd)) reg_read(A_STATUS, data);
  endtask

  task automatic check_counter_after_reset();
    bit [31:0] data;
    reg_read(A_CNT_FRAME_DROP, data);
    if (data === 32'h1234) error("CNT_FRAME_DROP written again after the core reset");
    else if (data !== exp_frame_drop) error($sformatf("CNT_FRAME_DROP reads %08h after the core reset, %08h expected", data, exp_frame_drop));
  endtask

  // The pin falls right after the write is accepted, so the reset takes
  // effect before the core domain can take the write.
  task automatic write_across_core_reset(input bit [15:0] address, input bit [31:0] value);
    bit address_done;
    bit data_done;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    rst_n = 1'b0;
    s_axil_bready = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    do @(posedge lite_clk); while (s_axil_bvalid !== 1'b1);
    @(negedge clk);
    s_axil_bready = 1'b0;
    while (in_core_reset) @(posedge clk);
  endtask

  // hold the source at a header boundary and hand back what it had not sent
  task automatic stop_source(output beat_t saved[$]);
    saved.delete();
    while (source_queue.size() > 0) begin
      if (source_mid_header) begin
        @(posedge clk);
        continue;
      end
      saved = source_queue;
      source_queue.delete();
      break;
    end
    while (source_valid || in_second) @(posedge clk);
  endtask

  task automatic measure(input int warm, input int measured, input string figure, input bit window);
    longint start_edge;
    real start_ns;
    wait_headers_out(warm);
    start_edge = last_out_edge;
    start_ns = $realtime;
    wait_headers_out(warm + measured);
    if (window) begin
      $display("FIGURE engines %0d", engines);
      $display("FIGURE workload_start_ns %0.3f", start_ns);
      $display("FIGURE workload_end_ns %0.3f", $realtime);
    end
    $display("FIGURE %s %0.2f", figure, real'(last_out_edge - start_edge) / real'(measured));
    if (window && real'(last_out_edge - start_edge) / real'(measured) * engines > 32.0) begin
      error("cycles per packet times engines is above 32");
    end
  endtask

  task automatic random_consts();
    for (int k = 0; k < 16; k++) begin
      case (rng_test.range(0, 5))
        0: set_const(k, 32'(rng_test.range(0, 40)));
        1: set_const(k, 32'h8000_0000 | 32'(rng_test.range(0, 3)));
        2: set_const(k, 32'hFFFF_FFFF);
        default: set_const(k, rng_test.next());
      endcase
    end
  endtask

  task automatic read_counter_exact(input bit [15:0] address, input string name);
    bit [31:0] data;
    int index;
    index = int'(address - A_CNT_HDR_IN) / 4;
    reg_read(address, data);
    if (data !== read_counts[index]) error($sformatf("%s reads %0d under traffic, %0d expected", name, data, read_counts[index]));
  endtask

  // the word-3 write changes the bundle, so headers in flight may see either version
  task automatic swap_bundle(input int address, input bundle_t b);
    ppe_packet other;
    for (int w = 0; w < 3; w++) reg_write(a_code(address, w), b[32 * w +: 32]);
    alt_model.copy_tables(model);
    model.code[address] = b;
    foreach (expected[i]) begin
      other = new(expected[i].number, expected[i].window_in, expected[i].desc_in);
      model.run(other, expected[i].ident);
      expected[i].has_alt = 1;
      expected[i].alt_window = other.window_out;
      expected[i].alt_desc = other.desc_out;
    end
    alt_active = 1;
    reg_write(a_code(address, 3), b[127:96]);
    alt_active = 0;
  endtask

  // A write and a read of one register, the read started read_delay cycles
  // later; the read returns the old value only if its address was accepted first.
  task automatic write_read_race(input int k, input bit [31:0] value, input int read_delay);
    bit [31:0] data;
    bit write_ok;
    bit read_ok;
    int gap;
    gap = lite_gap_max;
    lite_gap_max = 0;
    fork
      lite_write(a_const(k), value, write_ok);
      begin
        repeat (read_delay) @(posedge lite_clk);
        lite_read(a_const(k), data, read_ok);
      end
    join
    lite_gap_max = gap;
    if (!write_ok || !read_ok) error("overlapping write and read did not complete");
    if (aw_accept_edge <= ar_accept_edge) begin
      if (data !== value) error($sformatf("read accepted with or after the write returned %08h, %08h expected", data, value));
    end else if (data !== model.consts[k]) begin
      error($sformatf("read accepted before the write returned %08h, %08h expected", data, model.consts[k]));
    end
    model.consts[k] = value;
  endtask

  // workload: sustained forwarding, the throughput figure and the power window

  task automatic test_workload();
    watchdog_limit = 40000;
    bring_up();
    load_forwarding(0);
    load_program(0, workload_program(0));
    fixed_latency = 120;
    for (int i = 0; i < 96 + 384 + 48; i++) send_forwarding(rng_test.range(0, 15));
    reg_write(A_CTRL, 1);
    measure(96, 384, "cycles_per_packet", 1);
  endtask

  task automatic test_uneven();
    watchdog_limit = 40000;
    bring_up();
    load_forwarding(0);
    load_program(0, uneven_program(0));
    fixed_latency = 120;
    for (int i = 0; i < 64 + 256 + 48; i++) send_forwarding(rng_test.range(0, 15));
    reg_write(A_CTRL, 1);
    measure(64, 256, "uneven_cycles_per_packet", 0);
  endtask

  // random programs and traffic, backpressure on every port

  task automatic test_random();
    int bases[6];
    watchdog_limit = 200000;
    bring_up();
    lite_gap_max = 3;
    lite_ready_percent = 70;
    random_consts();
    for (int p = 0; p < 6; p++) begin
      bases[p] = 140 * p + rng_test.range(0, 60);
      load_program(bases[p], random_program(rng_test, bases[p], 12));
    end
    load_program(900, ident_program(900));
    for (int k = 0; k < 16; k++) set_dispatch(k, (k % 7 == 6) ? 900 : bases[k % 7]);

    source_gap_percent = 30;
    source_gap_max = 6;
    source_noise = 1;
    sink_percent = 60;
    request_ready_percent = 60;
    stale_percent = 3;
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 120; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the first burst");
    check_counters("after the first burst");
    inject_idle_stale(6);

    // both slots of a thread answered back to back, heavy backpressure
    pair_mode = 1;
    sink_percent = 25;
    request_ready_percent = 30;
    for (int i = 0; i < 120; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the second burst");
    check_counters("after the second burst");

    // egress stalled until the tile is full
    pair_mode = 0;
    source_gap_percent = 0;
    sink_mode = 1;
    for (int i = 0; i < 100; i++) send_random(rng_test.range(0, 15));
    wait_cycles(3000);
    sink_mode = 0;
    sink_percent = 90;
    request_ready_percent = 90;
  endtask

  // latency of one header through an idle tile, the best of three
  task automatic header_latency(input int length, input int variant, output longint latency);
    longint sample;
    load_program(700, timing_program(700, length, variant));
    latency = 1 << 30;
    for (int i = 0; i < 3; i++) begin
      wait_idle("before a latency sample");
      send_random(15);
      wait_headers_out(headers_out + 1);
      sample = last_out_edge - last_in_edge;
      if (sample < latency) latency = sample;
    end
  endtask

  // the costs of the Performance section, as differences of header latency
  task automatic check_costs();
    longint base;
    longint longer;
    longint latency;
    string names[9];
    int costs[9];
    int fixed;
    longint parked;
    longint slot0;
    longint slot1;
    names = '{"", "JUMP to the next bundle", "SEL taken", "SEL to target 0", "register read at distance 1",
              "register read at distance 2", "descriptor read at distance 1", "key read at distance 1", "key read at distance 3"};
    costs = '{0, 3, 3, 0, 1, 0, 1, 1, 0};
    set_dispatch(15, 700);
    header_latency(12, 0, base);
    header_latency(20, 0, longer);
    if (longer - base != 8) error($sformatf("8 more bundles cost %0d cycles, 8 expected", longer - base));
    for (int variant = 1; variant < 9; variant++) begin
      header_latency(12, variant, latency);
      if (latency - base != costs[variant]) begin
        error($sformatf("%s costs %0d cycles, %0d expected (latency %0d against %0d)", names[variant],
                        latency - base, costs[variant], latency, base));
      end
    end
    $display("bench: latency of a 12-bundle header %0d cycles", base);

    fixed = fixed_latency;
    fixed_latency = 20;
    header_latency(12, 11, parked);
    header_latency(12, 9, slot0);
    header_latency(12, 10, slot1);
    fixed_latency = fixed;
    $display("bench: latency after a park %0d cycles, reading result slot 0 %0d, slot 1 %0d", parked, slot0, slot1);
  endtask

  // Thread A parks, thread B runs a segment of 40 bundles on the same engine
  // while A's answer comes back, then B parks or ends and A's first bundle
  // issues a lookup. With more engines, one header of a one-bundle program
  // goes to each other engine between A and B.
  task automatic switch_sample(input bit by_done, output int cost, output int lead);
    int fixed;
    int answer_latency;
    load_program(640, runner_program(640, 40, by_done));
    wait_idle("before a switch sample");
    fixed = fixed_latency;
    answer_latency = 10;
    fixed_latency = answer_latency;
    logged_edges.delete();
    logged_tags.delete();
    log_requests = 1;
    send_random(13);
    for (int i = 1; i < engines; i++) send_random(15);
    send_random(14);
    wait_idle("after a switch sample");
    log_requests = 0;
    fixed_latency = fixed;

    // requests of A on slot 0, B on slot 0, A on slot 1, all on one engine
    cost = -1;
    lead = 0;
    if (logged_tags.size() == 3 && logged_tags[0][1:0] == 2'd0 && logged_tags[2] == (logged_tags[0] | 8'd1)
        && logged_tags[1][7:6] == logged_tags[0][7:6]) begin
      cost = int'(logged_edges[2] - logged_edges[1]) - (by_done ? 2 : 1);
      lead = int'(logged_edges[1] - logged_edges[0]) - answer_latency;
    end
  endtask

  // Printed and not judged, because nothing at the ports tells when a
  // waiting thread counts as already loaded.
  task automatic check_switch_cost();
    int park_cost;
    int done_cost;
    int park_lead;
    int done_lead;
    load_program(600, resume_program(600));
    load_program(690, timing_program(690, 1, 0));
    set_dispatch(13, 600);
    set_dispatch(14, 640);
    set_dispatch(15, 690);
    switch_sample(0, park_cost, park_lead);
    switch_sample(1, done_cost, done_lead);
    if (park_cost < 0 || done_cost < 0) begin
      $display("bench: switch cost not measured, the lookups of a sample came from two engines or in another order");
    end else begin
      $display("bench: switch to a thread answered %0d and %0d cycles before costs %0d cycles after a park and %0d after DONE",
               park_lead, done_lead, park_cost, done_cost);
    end
  endtask

  localparam int CONTEND_SHORT = 16;
  localparam int CONTEND_LONG = 28;

  // answers to every held request
  task automatic answer_held();
    longint due;
    @(negedge clk);
    hold_answers = 0;
    foreach (held_tags[i]) begin
      due = allocate(cycle + 3);
      response_at[due] = '{tag: held_tags[i], data: lookup_data(out_key[held_tags[i]], lookup_seed), answer: 1'b1};
    end
    held_tags.delete();
  endtask

  // Two headers of classes 11 and 12 park on their first lookups, on two
  // engines. The answers go out offset cycles apart, the first to class 11's
  // thread unless long_first, so that both threads resume into straight code
  // from bank 0. Each run is the time from a thread's answer to its second
  // request.
  task automatic contend_sample(input int offset, input bit long_first, output int engine[2], output longint run[2]);
    bit [7:0] parked[2];
    longint answered[2];
    longint due;
    longint limit;
    int first;
    wait_idle("before a bank conflict sample");
    hold_answers = 1;
    logged_edges.delete();
    logged_tags.delete();
    log_requests = 1;
    send_random(11);
    send_random(12);
    limit = cycle + 2000;
    while (logged_tags.size() < 2 && cycle < limit) @(posedge clk);
    wait_cycles(40);
    engine = '{-1, -1};
    run = '{-1, -1};
    foreach (logged_tags[i]) parked[logged_tags[i][0]] = logged_tags[i];
    if (logged_tags.size() != 2 || logged_tags[0][0] == logged_tags[1][0]) begin
      error("bench: the two headers of a bank conflict sample did not both park");
      log_requests = 0;
      answer_held();
      return;
    end

    // slot 0 is class 11's park, slot 1 class 12's
    @(negedge clk);
    first = long_first ? 1 : 0;
    due = cycle + 3;
    answered[first] = due;
    answered[1 - first] = due + offset;
    for (int k = 0; k < 2; k++) begin
      response_at[answered[k]] = '{tag: parked[k], data: lookup_data(out_key[parked[k]], lookup_seed), answer: 1'b1};
    end
    for (int i = held_tags.size() - 1; i >= 0; i--) begin
      if (held_tags[i] == parked[0] || held_tags[i] == parked[1]) held_tags.delete(i);
    end
    limit = cycle + 2000;
    while (logged_tags.size() < 4 && cycle < limit) @(posedge clk);
    log_requests = 0;
    for (int i = 2; i < logged_tags.size(); i++) begin
      for (int k = 0; k < 2; k++) begin
        if (logged_tags[i] == (parked[k] ^ 8'd1)) begin
          engine[k] = int'(parked[k][7:6]);
          run[k] = logged_edges[i] - answered[k];
        end
      end
    end
    answer_held();
    if (run[0] < 0 || run[1] < 0) error("bench: a thread of a bank conflict sample made no second request");
  endtask

  // Two engines fetching from one bank in one cycle cost one of them a
  // cycle, round robin. Straight code takes the banks in turn, so once one
  // engine has waited the two never meet at a bank again in that segment. A
  // pair of segments therefore loses one cycle at most, and over all offsets
  // every engine must lose some.
  task automatic check_bank_conflicts();
    int engine[2];
    longint run[2];
    longint alone[2];
    int lost[2];
    int lost_by_engine[4];
    bit took_part[4];
    bit [9:0] kept[2];
    int samples;
    if (engines < 2) begin
      $display("bench: bank conflicts between engines not measured with one engine");
      return;
    end
    kept = '{model.dispatch[11], model.dispatch[12]};
    load_program(901, contend_program(CONTEND_SHORT, 0));
    load_program(929, contend_program(CONTEND_LONG, 1));
    set_dispatch(11, 901);
    set_dispatch(12, 929);

    // each thread alone, its answer 200 cycles after the other's segment
    contend_sample(200, 0, engine, alone);
    contend_sample(200, 1, engine, run);
    if (run != alone) begin
      $display("bench: runs alone %0d and %0d, then %0d and %0d cycles", alone[0], alone[1], run[0], run[1]);
      error("the run of a thread alone on its engine changed between samples");
    end

    foreach (lost_by_engine[e]) lost_by_engine[e] = 0;
    foreach (took_part[e]) took_part[e] = 0;
    samples = 0;
    for (int long_first = 0; long_first < 2; long_first++) begin
      for (int offset = 1; offset <= 8; offset++) begin
        contend_sample(offset, long_first, engine, run);
        if (engine[0] == engine[1]) continue;
        samples++;
        for (int k = 0; k < 2; k++) begin
          took_part[engine[k]] = 1;
          lost[k] = int'(run[k] - alone[k]);
          if (lost[k] < 0) error($sformatf("class %0d ran %0d cycles faster beside the other engine", 11 + k, -lost[k]));
          else lost_by_engine[engine[k]] += lost[k];
        end
        if (verbose) begin
          $display("cycle %0d: answers at offset %0d, class %0d first: engine %0d lost %0d, engine %0d lost %0d",
                   cycle, offset, long_first ? 12 : 11, engine[0], lost[0], engine[1], lost[1]);
        end
        if (lost[0] + lost[1] > 1) begin
          error($sformatf("two segments of straight code %0d cycles apart lost %0d and %0d cycles to bank conflicts, one cycle at most expected",
                          offset, lost[0], lost[1]));
        end
      end
    end
    if (samples < 8) error($sformatf("bench: only %0d bank conflict samples ran on two engines", samples));
    for (int e = 0; e < engines; e++) begin
      $display("FIGURE bank_conflict_cycles_engine%0d %0d", e, lost_by_engine[e]);
    end
    for (int e = 0; e < engines; e++) begin
      if (took_part[e] && lost_by_engine[e] == 0) error($sformatf("engine %0d never waited for a bank in %0d samples, round robin expected", e, samples));
    end
    set_dispatch(11, int'(kept[0]));
    set_dispatch(12, int'(kept[1]));
  endtask

  // bank conflicts: both engines fetch from bank 0 in the same cycles

  task automatic test_conflict();
    int lengths[$];
    int bases[5];
    bundle_t b;
    bundle_t readback;
    watchdog_limit = 150000;
    bring_up();
    random_consts();
    set_const(4, 1);
    set_const(5, 7);
    load_program(100, bank0_program(100));
    load_program(201, loop_program(201));
    lengths = '{12, 8, 4};
    load_program(300, segmented_program(rng_test, lengths));
    load_program(500, visibility_program(500, 1));
    load_program(800, visibility_program(800, 4));
    bases = '{100, 201, 300, 500, 800};
    for (int k = 0; k < 16; k++) set_dispatch(k, bases[k % 5]);
    latency_min = 1;
    latency_max = 8;
    reg_write(A_CTRL, 1);
    check_costs();
    check_switch_cost();
    check_bank_conflicts();
    set_dispatch(13, bases[13 % 5]);
    set_dispatch(14, bases[14 % 5]);

    // parks with no other thread ready, so the same thread comes back
    for (int i = 0; i < 4; i++) begin
      send_random(3 + 5 * (i % 2));
      wait_idle("after a lone header");
    end
    for (int i = 0; i < 240; i++) send_random(rng_test.range(0, 14));

    // code access to bank 0 while both engines fetch from it
    for (int i = 0; i < 6; i++) begin
      read_bundle(204, readback);
      if (readback !== model.code[204]) error("bundle 204 read back wrong while engines fetch it");
      b = {rng_test.next(), rng_test.next(), rng_test.next(), rng_test.next()};
      write_bundle(400 + 4 * i, b);
      read_bundle(400 + 4 * i, readback);
      if (readback !== b) error($sformatf("bundle %0d read back %032h, %032h written", 400 + 4 * i, readback, b));
      read_bundle(100 + 4 * i, readback);
      if (readback !== model.code[100 + 4 * i]) error($sformatf("bundle %0d read back wrong while engines fetch it", 100 + 4 * i));
      read_bundle(800 + 12 * i, readback);
      if (readback !== model.code[800 + 12 * i]) error($sformatf("bundle %0d read back wrong while engines fetch it", 800 + 12 * i));
    end
  endtask

  // axi4-lite: registers, tables and code, also while engines run

  task automatic test_axil();
    bit [31:0] data;
    bit [31:0] words[4];
    bundle_t b;
    bundle_t readback;
    bit [15:0] unmapped[$];
    watchdog_limit = 250000;
    bring_up();
    lite_gap_max = 3;
    lite_ready_percent = 60;

    // control, status, features, hash seed
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_CTRL, 0, '1, "CTRL after writing FFFFFFFE");
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 1, '1, "CTRL after writing FFFFFFFF");
    reg_write(A_CTRL, 0);
    reg_write(A_STATUS, '1);
    reg_expect(A_STATUS, 32'(engines), 32'h0000_7F03, "STATUS after a write");
    reg_write(A_FEATURES, '1);
    reg_expect(A_FEATURES, 32'(hash_rev), '1, "FEATURES after a write");
    reg_write(A_REVISION, '1);
    reg_expect(A_REVISION, 32'(METAL_REVISION), '1, "REVISION after a write");
    reg_write(A_HASH_SEED, 32'h1234_5678);
    reg_expect(A_HASH_SEED, hash_rev ? 32'h1234_5678 : 32'h0, '1, "HASH_SEED after a write");
    if (hash_rev) model.hash_seed = 32'h1234_5678;

    // counters near their wrap
    reg_write(A_CNT_HDR_IN, 32'hFFFF_FFFE);
    reg_write(A_CNT_HDR_OUT, 32'hFFFF_FFFD);
    reg_write(A_CNT_FRAME_DROP, 32'h7FFF_FFFF);
    reg_write(A_CNT_LKUP_REQ, 32'hFFFF_FFF0);
    reg_write(A_CNT_LKUP_RSP, 32'hFFFF_FF00);
    reg_write(A_CNT_RSP_DROP, 32'hFFFF_FFFF);
    exp_hdr_in = 32'hFFFF_FFFE;
    exp_hdr_out = 32'hFFFF_FFFD;
    exp_frame_drop = 32'h7FFF_FFFF;
    exp_lkup_req = 32'hFFFF_FFF0;
    exp_lkup_rsp = 32'hFFFF_FF00;
    exp_rsp_drop = 32'hFFFF_FFFF;
    check_counters("after writes");

    // tables, masks and the two ignored address bits
    for (int k = 0; k < 16; k++) set_dispatch(k, rng_test.range(0, 1023));
    for (int k = 0; k < 16; k++) set_const(k, rng_test.next());
    for (int k = 0; k < 16; k++) reg_expect(a_dispatch(k), 32'(model.dispatch[k]), '1, $sformatf("DISPATCH[%0d]", k));
    for (int k = 0; k < 16; k++) reg_expect(a_const(k), model.consts[k], '1, $sformatf("CONST[%0d]", k));
    reg_write(a_dispatch(15), '1);
    model.dispatch[15] = 10'h3FF;
    reg_expect(a_dispatch(15), 32'h3FF, '1, "DISPATCH[15] after writing FFFFFFFF");
    reg_expect(a_const(3) | 16'd2, model.consts[3], '1, "CONST[3] at offset +2");
    data = rng_test.next();
    reg_write(a_const(5) | 16'd1, data);
    model.consts[5] = data;
    reg_expect(a_const(5), data, '1, "CONST[5] after a write at offset +1");

    // unmapped offsets read 0 and change nothing
    unmapped = '{16'h0028, 16'h002C, 16'h003C, 16'h0044, 16'h0080, 16'h00FC, 16'h0140, 16'h01FC,
                 16'h0240, 16'h0300, 16'h1000, 16'h3FFC, 16'h8000, 16'h8100, 16'h8200, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], '1);
      reg_expect(unmapped[i], 0, '1, $sformatf("unmapped offset %04h", unmapped[i]));
    end
    reg_expect(A_CTRL, 0, '1, "CTRL after unmapped writes");
    reg_expect(a_dispatch(0), 32'(model.dispatch[0]), '1, "DISPATCH[0] after unmapped writes");
    reg_expect(a_const(0), model.consts[0], '1, "CONST[0] after unmapped writes");
    check_counters("after unmapped writes");

    // code window: staged words, word 3 writes the bundle
    for (int i = 0; i < 4; i++) begin
      b = {rng_test.next(), rng_test.next(), rng_test.next(), rng_test.next()};
      write_bundle(600 + i, b);
    end
    for (int i = 0; i < 4; i++) begin
      read_bundle(600 + i, readback);
      if (readback !== model.code[600 + i]) error($sformatf("bundle %0d read back %032h, %032h written", 600 + i, readback, model.code[600 + i]));
    end
    for (int w = 0; w < 4; w++) words[w] = rng_test.next();
    for (int w = 0; w < 3; w++) reg_write(a_code(601, w), words[w]);
    read_bundle(601, readback);
    if (readback !== model.code[601]) error("staging words changed bundle 601 before its word 3");
    reg_write(a_code(602, 3), words[3]);
    model.code[602] = {words[3], words[2], words[1], words[0]};
    read_bundle(602, readback);
    if (readback !== model.code[602]) error($sformatf("bundle 602 reads %032h after word 3, %032h expected", readback, model.code[602]));
    data = rng_test.next();
    reg_write(a_code(603, 3), data);
    model.code[603] = {data, words[2], words[1], words[0]};
    read_bundle(603, readback);
    if (readback !== model.code[603]) error("staged words were not kept for a second bundle");
    reg_expect(a_code(601, 1), model.code[601][63:32], '1, "CODE[601][1]");

    // engines run from banks 0 and 1 while software uses the others
    for (int k = 0; k < 12; k++) set_const(k, rng_test.next());
    load_program(0, bank01_program(0));
    for (int k = 0; k < 8; k++) set_dispatch(k, 0);
    source_gap_percent = 20;
    sink_percent = 70;
    request_ready_percent = 80;
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 260; i++) send_random(rng_test.range(0, 7));
    for (int i = 0; i < 12; i++) begin
      b = {rng_test.next(), rng_test.next(), rng_test.next(), rng_test.next()};
      write_bundle(512 + 4 * i + 2 + i % 2, b);
      read_bundle(512 + 4 * i + 2 + i % 2, readback);
      if (readback !== b) error($sformatf("bundle %0d read back %032h while engines run, %032h written", 512 + 4 * i + 2 + i % 2, readback, b));
      if (i % 4 == 0) begin
        read_counter_exact(A_CNT_HDR_IN, "CNT_HDR_IN");
        read_counter_exact(A_CNT_LKUP_REQ, "CNT_LKUP_REQ");
        read_counter_exact(A_CNT_HDR_OUT, "CNT_HDR_OUT");
        read_counter_exact(A_CNT_LKUP_RSP, "CNT_LKUP_RSP");
      end
    end
    for (int k = 12; k < 16; k++) set_const(k, rng_test.next());
    for (int k = 8; k < 16; k++) set_dispatch(k, rng_test.range(0, 1023));
    for (int k = 12; k < 16; k++) reg_expect(a_const(k), model.consts[k], '1, $sformatf("CONST[%0d] while engines run", k));
    for (int k = 8; k < 16; k++) reg_expect(a_dispatch(k), 32'(model.dispatch[k]), '1, $sformatf("DISPATCH[%0d] while engines run", k));
    for (int i = 0; i < 4; i++) write_read_race(15, rng_test.next(), 0);

    // the next access offered while a response is held back
    lite_ready_percent = 10;
    for (int i = 0; i < 4; i++) write_read_race(13, rng_test.next(), 2 + i);
    lite_ready_percent = 60;
    read_bundle(9, readback);
    if (readback !== model.code[9]) error("bundle 9 read back wrong while engines fetch it");
    swap_bundle(29, bank01_last(1));
    wait_idle("after the first code swap");
    check_counters("after the first code swap");

    // a lone tlast beat and a stale answer in every cycle, so two counters
    // step at every core edge while they are read
    stale_percent = 100;
    for (int i = 0; i < 1000; i++) source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
    for (int i = 0; i < 12; i++) begin
      read_counter_exact(A_CNT_FRAME_DROP, "CNT_FRAME_DROP");
      read_counter_exact(A_CNT_RSP_DROP, "CNT_RSP_DROP");
    end
    if (source_queue.size() == 0) error("bench: the lone beats ran out before the last counter read");
    stale_percent = 0;
    wait_idle("after the counting reads");
    check_counters("after the counting reads");

    for (int i = 0; i < 120; i++) send_random(rng_test.range(0, 7));
    wait_headers_out(headers_out + 20);
    swap_bundle(29, bank01_last(0));
    for (int i = 0; i < 4; i++) write_read_race(14, rng_test.next(), 0);
  endtask

  // core reset alone, in mid-traffic

  task automatic test_core_reset();
    beat_t saved[$];
    bundle_t readback;
    bit [31:0] value;
    bit [511:0] window;
    bit [31:0] data;
    watchdog_limit = 150000;
    bring_up();
    load_forwarding(0);
    load_program(0, workload_program(0));
    load_program(40, dual_program(40));
    for (int k = 8; k < 16; k++) set_dispatch(k, 40);
    latency_min = 100;
    latency_max = 400;
    sink_percent = 70;
    request_ready_percent = 80;
    source_gap_percent = 10;
    stale_percent = 2;
    reg_write(A_HASH_SEED, 32'h0BAD_CAFE);
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 200; i++) send_forwarding(rng_test.range(0, 15));

    // cut a header at each port, with threads parked on lookups
    wait_headers_out(10);
    wait_outstanding(4);
    stop_source(saved);
    while (in_tile > TILE_CAPACITY - 8) @(posedge clk);
    sink_mode = 1;
    while (!(hdr_out_tvalid === 1'b1 && !out_second)) @(posedge clk);
    sink_budget = 1;
    sink_mode = 2;
    while (!out_second) @(posedge clk);
    window = random_window();
    source_queue.push_back('{data: window[255:0], user: random_desc(0), last: 1'b0});
    while (!in_second) @(posedge clk);
    wait_outstanding(2);
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'(exp_hdr_in - exp_hdr_out)) begin
      error($sformatf("STATUS reads %0d headers with one cut at each port, %0d expected", data[14:8], exp_hdr_in - exp_hdr_out));
    end
    pulse_core_reset(6);
    source_queue.push_back('{data: window[511:256], user: '0, last: 1'b1});
    sink_mode = 0;
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers after the core reset", data[14:8]));
    if (data[16] !== 1'b1) error("STATUS.QUIET is 0 in the quiet period");
    reg_expect(A_CTRL, 0, '1, "CTRL after the core reset");
    reg_expect(A_HASH_SEED, hash_rev ? 32'hFFFF_FFFF : 32'h0, '1, "HASH_SEED after the core reset");
    reg_expect(A_REVISION, 32'(METAL_REVISION), '1, "REVISION after the core reset");
    reg_expect(A_CNT_HDR_IN, 0, '1, "CNT_HDR_IN after the core reset");
    reg_expect(A_CNT_HDR_OUT, 0, '1, "CNT_HDR_OUT after the core reset");
    reg_expect(A_CNT_LKUP_REQ, 0, '1, "CNT_LKUP_REQ after the core reset");
    reg_expect(A_CNT_LKUP_RSP, 0, '1, "CNT_LKUP_RSP after the core reset");
    reg_expect(a_const(3), model.consts[3], '1, "CONST[3] after the core reset");
    reg_expect(a_dispatch(9), 32'(model.dispatch[9]), '1, "DISPATCH[9] after the core reset");
    reg_write(A_CTRL, 1);
    foreach (saved[i]) source_queue.push_back(saved[i]);
    wait_cycles(40);
    reg_expect(A_CNT_FRAME_DROP, exp_frame_drop, '1, "CNT_FRAME_DROP after the cut header");
    if (exp_frame_drop != 1) error($sformatf("%0d beats dropped after the cut header, 1 expected", exp_frame_drop));

    // a second reset inside the quiet period, lookups still queued
    for (int i = 0; i < 40; i++) send_forwarding(rng_test.range(0, 15));
    wait_cycles(150);
    if (!in_quiet()) error("bench: the second reset missed the quiet period");
    write_counter_before_reset(1);
    value = rng_test.next();
    fork
      pulse_core_reset(5);
      begin
        wait_cycles(3);
        reg_write(a_const(7), value);
      end
    join
    check_counter_after_reset();
    model.consts[7] = value;
    reg_expect(a_const(7), value, '1, "CONST[7] written across the core reset");
    reg_write(A_CTRL, 1);

    // the header cut at the egress is the only one lost, no header leaves
    // during the quiet periods
    wait_headers_out(headers_out + 1);
    if (out_discarded != 1) error($sformatf("the receiver discarded %0d headers after the cut at the egress, 1 expected", out_discarded));

    // a third reset after the quiet period, threads parked
    for (int i = 0; i < 80; i++) send_forwarding(rng_test.range(0, 15));
    while (in_quiet()) @(posedge clk);
    wait_cycles(200);
    wait_outstanding(12);
    for (int w = 0; w < 3; w++) reg_write(a_code(801, w), 32'hC0DE_0000 + 32'(w));
    write_counter_before_reset(0);
    fork
      pulse_core_reset(8);
      begin
        wait_cycles(4);
        reg_expect(a_const(3), model.consts[3], '1, "CONST[3] read across the core reset");
      end
    join
    check_counter_after_reset();
    reg_write(a_code(800, 3), 32'hC0DE_0003);
    model.code[800] = 128'hC0DE_0003_C0DE_0002_C0DE_0001_C0DE_0000;
    read_bundle(800, readback);
    if (readback !== model.code[800]) error($sformatf("bundle 800 reads %032h after a core reset between staging and word 3", readback));
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 60; i++) send_forwarding(rng_test.range(0, 15));

    // scan mode takes both resets from their pins, which stay high
    wait_headers_out(headers_out + 4);
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(40);
    @(negedge clk);
    scan_mode = 1'b0;
    reg_expect(A_CTRL, 1, '1, "CTRL after scan mode");
    wait_idle("after the third reset");
    check_counters("after the third reset");
    inject_idle_stale(8);

    // a write accepted and not yet answered when a core reset begins is done
    // once, after the reset
    for (int odd = 0; odd < 2; odd++) begin
      if (lite_completed % 2 != odd) reg_read(A_STATUS, data);
      value = 32'h0050_0000 + 32'(odd);
      write_across_core_reset(A_CNT_HDR_OUT, value);
      exp_hdr_out = value;
      reg_expect(A_CNT_HDR_OUT, value, '1, "CNT_HDR_OUT written across a core reset");
      reg_write(A_CTRL, 1);
      for (int i = 0; i < 10; i++) send_forwarding(rng_test.range(0, 15));
      wait_idle("after a write across a core reset");
      check_counters("after a write across a core reset");
    end
  endtask

  // axi4-lite reset alone, in mid-access and mid-traffic

  task automatic test_lite_reset();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit ok;
    int kind;
    bundle_t readback;
    watchdog_limit = 150000;
    bring_up();
    load_forwarding(0);
    load_program(0, workload_program(0));
    write_bundle(700, '0);
    sink_percent = 80;
    request_ready_percent = 90;
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 300; i++) send_forwarding(rng_test.range(0, 15));
    wait_headers_out(10);

    for (int iteration = 0; iteration < 8; iteration++) begin
      kind = iteration % 4;
      old_value = model.consts[7];
      new_value = rng_test.next();
      fork
        case (kind)
          0: lite_write(a_const(7), new_value, ok);
          1: lite_read(A_CNT_HDR_IN, data, ok);
          2: begin
            @(negedge clk);
            s_axil_awaddr = a_const(7);
            s_axil_awvalid = 1'b1;
            while (lite_rst_n === 1'b1) @(negedge clk);
            s_axil_awvalid = 1'b0;
          end
          default: lite_write(a_code(700, 3), new_value, ok);
        endcase
        begin
          repeat (rng_test.range(1, 9)) @(posedge lite_clk);
          @(negedge clk);
          lite_rst_n = 1'b0;
          repeat (rng_test.range(4, 7)) @(posedge lite_clk);
          @(negedge clk);
          lite_rst_n = 1'b1;
        end
      join
      wait_lite_reset_end_edge();

      // the first access right after the reset, then the core registers
      case (kind)
        0: begin
          lite_read(a_const(7), data, ok, 1'b1);
          if (!ok) error("read right after the lite reset did not complete");
          if (data !== old_value && data !== new_value) error($sformatf("CONST[7] reads %08h after a cut write, %08h or %08h expected", data, old_value, new_value));
          model.consts[7] = data;
        end
        2: begin
          lite_read(a_const(7), data, ok, 1'b1);
          if (data !== old_value) error($sformatf("CONST[7] reads %08h after a write with no data, %08h expected", data, old_value));
        end
        3: begin
          lite_read(a_code(700, 3), data, ok, 1'b1);
          if (data !== 32'h0 && data !== new_value) error($sformatf("CODE[700][3] reads %08h after a cut write", data));
          model.code[700][127:96] = data;
          read_bundle(700, readback);
          if (readback[95:0] !== '0 && readback[95:0] !== model.code[700][95:0]) error("bundle 700 torn by a cut write");
        end
        default: begin
          lite_write(a_const(2), new_value, ok, 1'b1);
          if (!ok) error("write right after the lite reset did not complete");
          model.consts[2] = new_value;
          reg_expect(a_const(2), new_value, '1, "CONST[2] after the lite reset");
        end
      endcase
      reg_expect(A_CTRL, 1, '1, "CTRL after the lite reset");
      reg_expect(a_const(3), model.consts[3], '1, "CONST[3] after the lite reset");
      reg_expect(a_dispatch(5), 32'(model.dispatch[5]), '1, "DISPATCH[5] after the lite reset");
    end

    // resets with no access open, after an odd and an even number of
    // accesses: a counter written before must keep counting from its value
    wait_idle("before the idle lite resets");
    for (int odd = 0; odd < 2; odd++) begin
      new_value = 32'h4000_0000 + 32'(odd);
      reg_write(A_CNT_HDR_IN, new_value);
      exp_hdr_in = new_value;
      for (int i = 0; i < 6; i++) send_forwarding(rng_test.range(0, 15));
      wait_idle("before an idle lite reset");
      if (lite_completed % 2 != odd) reg_read(A_STATUS, data);
      pulse_lite_reset(5);
      reg_read(A_CNT_HDR_IN, data);
      if (data === new_value) error("CNT_HDR_IN written again by the lite reset");
      else if (data !== exp_hdr_in) error($sformatf("CNT_HDR_IN reads %08h after an idle lite reset, %08h expected", data, exp_hdr_in));
      reg_expect(a_const(3), model.consts[3], '1, "CONST[3] after an idle lite reset");
      reg_expect(A_CTRL, 1, '1, "CTRL after an idle lite reset");
      reg_expect(A_REVISION, 32'(METAL_REVISION), '1, "REVISION after an idle lite reset");
    end
  endtask

  // an access in the first cycle after each reset ends

  task automatic test_first_access();
    bit [31:0] data;
    bit ok;
    longint due;
    watchdog_limit = 100000;

    // power-on: status read in the first cycle after the lite reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_lite_reset_end_edge();
    lite_read(A_STATUS, data, ok, 1'b1);
    if (!ok) error("first read after power-on did not complete");
    engines = int'(data[1:0]);
    if (engines < 1 || engines > 3) error($sformatf("STATUS.ENGINES reads %0d", engines));
    if (engines < 1) engines = 1;
    reg_read(A_FEATURES, data);
    hash_rev = data[0];
    model.hash_rev = hash_rev;
    model.hash_seed = 32'hFFFF_FFFF;
    model.lookup_seed = lookup_seed;

    load_forwarding(0);
    load_program(0, workload_program(0));
    latency_min = 20;
    latency_max = 200;
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 200; i++) send_forwarding(rng_test.range(0, 15));
    wait_headers_out(20);

    // core reset: a header beat held valid, a lookup response and a write
    // to CTRL all in the first cycle after the reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_core_reset_end_edge();
    if (hdr_in_tvalid !== 1'b1) error("bench: no header beat waiting at the end of the core reset");
    if (lite_clk !== 1'b1) @(posedge lite_clk);
    run_allowed = 1;
    lite_write(A_CTRL, 1, ok, 1'b1);
    if (!ok) error("write in the first cycle after the core reset did not complete");
    reg_expect(A_CTRL, 1, '1, "CTRL after the first write");
    wait_headers_out(headers_out + 30);

    // lite reset: a write in its first cycle, with traffic running
    @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b0;
    repeat (5) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
    wait_lite_reset_end_edge();
    due = allocate(cycle + 2);
    response_at[due] = '{tag: bad_tag(), data: '0, answer: 1'b0};
    data = rng_test.next();
    lite_write(a_const(7), data, ok, 1'b1);
    if (!ok) error("write in the first cycle after the lite reset did not complete");
    model.consts[7] = data;
    reg_expect(a_const(7), data, '1, "CONST[7] after the first write");
    reg_expect(A_CTRL, 1, '1, "CTRL after the lite reset");
  endtask

  // dependent bundles, slot priority, result slots, both lookups answered back to back

  task automatic test_hazards();
    bit [31:0] values[16];
    int bases[12];
    int lengths[$];
    watchdog_limit = 200000;
    bring_up();
    values = '{32'h1234_5678, 32'h0000_0005, 32'hA5A5_0000, 32'h4000_0000, 32'h0000_0001, 32'h0000_0007,
               32'hCAFE_BABE, 32'h0BAD_F00D, 32'h1111_1111, 32'h0F0F_0F0F, 32'h0000_0000, 32'h7FFF_FFFF,
               32'h0000_0023, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFF};
    for (int k = 0; k < 16; k++) set_const(k, values[k]);
    bases = '{100, 200, 300, 1019, 400, 450, 520, 540, 560, 600, 700, 720};
    load_program(100, dependency_program(100));
    load_program(200, priority_program(200));
    load_program(300, result_program(300));
    load_program(1019, wrap_program());
    load_program(400, dual_program(400));
    load_program(450, park_program(450));
    load_program(520, lookup_done_program(520));
    load_program(540, short_program(540));
    load_program(700, late_word_program(700));
    load_program(720, word1_program(720));

    // segments of one and two bundles, so a thread often starts before its
    // registers have landed
    lengths = '{1, 2, 1, 1, 3, 1, 2};
    load_program(560, segmented_program(rng_test, lengths));
    lengths = '{2, 1, 1, 2, 1, 1, 4};
    load_program(600, segmented_program(rng_test, lengths));
    for (int k = 0; k < 16; k++) set_dispatch(k, bases[k % 12]);

    // both lookups of a thread answered in consecutive cycles
    pair_mode = 1;
    sink_percent = 80;
    request_ready_percent = 70;
    source_gap_percent = 20;
    reg_write(A_CTRL, 1);
    for (int i = 0; i < 120; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the first burst");
    check_counters("after the first burst");

    // one header at a time, so a parked thread comes back to an empty active set
    for (int i = 0; i < 4; i++) begin
      send_random((i % 2 == 0) ? 11 : 10);
      wait_idle("after a lone header");
    end

    // answers at the minimum latency, headers at full rate
    pair_mode = 0;
    latency_min = 1;
    latency_max = 3;
    source_gap_percent = 0;
    sink_percent = 100;
    request_ready_percent = 100;
    for (int i = 0; i < 160; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the second burst");

    // a thread switch after every bundle
    load_program(640, switch_program(640));
    for (int k = 0; k < 16; k++) set_dispatch(k, (k < 12) ? 640 : bases[k % 12]);
    for (int i = 0; i < 80; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the third burst");
    for (int k = 0; k < 16; k++) set_dispatch(k, bases[k % 12]);

    // rewrites from constants in the first bundle after every switch
    load_program(800, beat_rewrite_program());
    for (int k = 0; k < 16; k++) set_dispatch(k, (k < 12) ? 800 : bases[k % 12]);
    for (int i = 0; i < 80; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the rewrite burst");
    for (int k = 0; k < 16; k++) set_dispatch(k, bases[k % 12]);

    // short segments of other threads ahead of threads resuming with word 3 still loading
    for (int k = 0; k < 16; k++) set_dispatch(k, (k < 10) ? 700 : bases[k % 12]);
    for (int i = 0; i < 80; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the fourth burst");
    for (int k = 0; k < 16; k++) set_dispatch(k, bases[k % 12]);

    // answers in bursts of back-to-back cycles while headers arrive at full rate
    response_burst = 160;
    for (int i = 0; i < 120; i++) send_random(rng_test.range(0, 15));
    wait_idle("after the response bursts");
    response_burst = 0;

    // slow answers hold threads after DONE
    latency_min = 150;
    latency_max = 400;
    for (int i = 0; i < 60; i++) send_random(rng_test.range(0, 15));
  endtask

  // all 64 egress slots full

  task automatic test_egress_full();
    bit [31:0] data;
    longint limit;
    int capacity;
    int batch;
    int requests;
    watchdog_limit = 150000;
    bring_up();
    load_forwarding(0);
    load_program(0, short_program(0));
    load_program(40, workload_program(40));
    for (int k = 8; k < 16; k++) set_dispatch(k, 40);
    sink_mode = 1;
    reg_write(A_CTRL, 1);

    // the first header waits on a slow answer while the others finish behind it
    fixed_latency = 20;
    hold_oldest = 8000;
    for (int i = 0; i < 80; i++) send_forwarding(rng_test.range(8, 15));
    limit = cycle + 20000;
    while (!(in_tile == TILE_CAPACITY && cycle - last_in_edge > 400) && cycle < limit) @(posedge clk);
    if (in_tile != TILE_CAPACITY) error($sformatf("%0d headers in the tile behind a slow lookup, %0d expected", in_tile, TILE_CAPACITY));
    if (hold_oldest != 0) error("bench: the first header made no lookup");
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'(TILE_CAPACITY)) error($sformatf("STATUS reads %0d headers behind a slow lookup", data[14:8]));
    reg_expect(A_CNT_HDR_IN, TILE_CAPACITY, '1, "CNT_HDR_IN behind a slow lookup");
    wait_cycles(1000);
    if (headers_out != 0 || !lookups_busy()) error("bench: the slow answer came before the egress was checked");
    sink_mode = 0;
    sink_percent = 100;
    wait_idle("after the slow lookup");
    fixed_latency = 0;
    sink_mode = 1;

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 90; i++) begin
        if (round == 0) send_random(rng_test.range(0, 7));
        else send_forwarding(rng_test.range(8, 15));
      end
      limit = cycle + 20000;
      while (!(in_tile == TILE_CAPACITY && cycle - last_in_edge > 400) && cycle < limit) @(posedge clk);
      if (in_tile != TILE_CAPACITY) error($sformatf("%0d headers in the tile with the egress stalled, %0d expected", in_tile, TILE_CAPACITY));
      reg_read(A_STATUS, data);
      if (data[14:8] !== 7'(TILE_CAPACITY)) error($sformatf("STATUS reads %0d headers with the egress full", data[14:8]));
      reg_expect(A_CNT_HDR_IN, exp_hdr_in, '1, "CNT_HDR_IN with the egress full");
      wait_cycles(1000);
      sink_mode = 0;
      sink_percent = (round == 0) ? 100 : 40;
      wait_idle("after the egress was full");
      sink_mode = 1;
    end
    sink_mode = 0;

    // every answer held: an engine holds two headers a thread and takes no more
    load_program(100, dual_program(100));
    for (int k = 0; k < 8; k++) set_dispatch(k, 100);
    sink_percent = 100;
    hold_answers = 1;
    capacity = (32 * engines < TILE_CAPACITY) ? 32 * engines : TILE_CAPACITY;
    for (int i = 0; i < capacity + 8; i++) send_random(rng_test.range(0, 7));
    limit = cycle + 20000;
    while (!(in_tile == capacity && cycle - last_in_edge > 400) && cycle < limit) @(posedge clk);
    if (in_tile != capacity) error($sformatf("%0d headers in the tile with every answer held, %0d expected", in_tile, capacity));
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'(capacity)) error($sformatf("STATUS reads %0d headers with every answer held", data[14:8]));
    reg_expect(A_CNT_HDR_IN, exp_hdr_in, '1, "CNT_HDR_IN with every answer held");
    if (engines <= 2 && held_tags.size() != 32 * engines) begin
      error($sformatf("%0d lookups requested with every answer held, %0d expected", held_tags.size(), 32 * engines));
    end

    // answers released batch by batch once the requests stop
    limit = cycle + 30000;
    batch = 0;
    while ((expected.size() > 0 || source_queue.size() > 0) && cycle < limit) begin
      requests = requests_taken;
      wait_cycles(300);
      if (requests_taken != requests || held_tags.size() == 0) continue;
      release_in_order(batch % 2 == 1);
      batch++;
    end
    if (expected.size() > 0) error($sformatf("%0d headers left after every held answer was released", expected.size()));
    hold_answers = 0;
    wait_idle("after the held answers");
    check_counters("after the held answers");
    for (int k = 0; k < 8; k++) set_dispatch(k, 0);
  endtask

  // framing by tlast

  task automatic test_framing();
    bit [511:0] window;
    bit [31:0] data;
    watchdog_limit = 100000;
    bring_up();
    load_forwarding(0);
    load_program(0, short_program(0));
    sink_percent = 70;
    reg_write(A_CTRL, 1);

    // A lone tlast beat, two in a row, two beats without tlast before a
    // header, three beats. The drops and headers are counted from the framing
    // rule by hand: 6 and 4.
    source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
    send_random(0);
    source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
    source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
    window = random_window();
    source_queue.push_back('{data: window[255:0], user: random_desc(0), last: 1'b0});
    source_queue.push_back('{data: window[511:256], user: random_desc(0), last: 1'b0});
    send_random(0);
    window = random_window();
    source_queue.push_back('{data: window[255:0], user: random_desc(0), last: 1'b0});
    source_queue.push_back('{data: window[511:256], user: random_desc(0), last: 1'b0});
    source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
    send_random(0);
    wait_idle("after the framing sequence");
    if (exp_frame_drop != 6) error($sformatf("%0d beats dropped by framing, 6 expected", exp_frame_drop));
    if (headers_out != 4) error($sformatf("%0d headers out of the framing sequence, 4 expected", headers_out));
    check_counters("after the framing sequence");

    // a first beat left alone for a while, then a whole header: only the header
    // goes through, in the first beat's place
    window = random_window();
    source_queue.push_back('{data: window[255:0], user: random_desc(0), last: 1'b0});
    while (!in_second) @(posedge clk);
    wait_cycles(60);
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers with a first beat waiting", data[14:8]));
    send_random(0);
    send_random(0);
    wait_idle("after the discarded first beat");
    if (exp_frame_drop != 7) error($sformatf("%0d beats dropped after the discarded first beat, 7 expected", exp_frame_drop));
    if (headers_out != 6) error($sformatf("%0d headers out after the discarded first beat, 6 expected", headers_out));
    check_counters("after the discarded first beat");

    // random beats
    source_gap_percent = 30;
    for (int i = 0; i < 150; i++) begin
      if (rng_test.chance(25)) begin
        source_queue.push_back('{data: {8{rng_test.next()}}, user: random_desc(0), last: 1'b1});
      end else begin
        window = random_window();
        source_queue.push_back('{data: window[255:0], user: random_desc(0), last: 1'b0});
        source_queue.push_back('{data: window[511:256], user: random_desc(0), last: rng_test.chance(80)});
      end
    end
  endtask
