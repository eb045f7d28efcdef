`timescale 1ns/1ps

// parameters of the design, for example -DTILE_PARAMETERS=.ENGINES(2)
`ifndef TILE_PARAMETERS
`define TILE_PARAMETERS
`endif

module ppe_tile_tb;
  import ppe_tb_pkg::*;
  import ppe_model_pkg::*;
  import ppe_programs_pkg::*;

  localparam int QUIET_CYCLES = 512;
  localparam int TILE_CAPACITY = 64;
  localparam int ERROR_LIMIT = 12;

  typedef struct packed {
    bit [255:0] data;
    bit [63:0] user;
    bit last;
  } beat_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [127:0] data;
    bit answer;
  } response_t;

  // clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // ports
  logic hdr_in_tvalid = 1'b0;
  logic hdr_in_tready;
  logic [255:0] hdr_in_tdata = '0;
  logic [63:0] hdr_in_tuser = '0;
  logic hdr_in_tlast = 1'b0;
  logic hdr_out_tvalid;
  logic hdr_out_tready = 1'b0;
  logic [255:0] hdr_out_tdata;
  logic [63:0] hdr_out_tuser;
  logic hdr_out_tlast;
  logic lkup_req_valid;
  logic lkup_req_ready = 1'b0;
  logic [159:0] lkup_req_data;
  logic lkup_rsp_valid = 1'b0;
  logic [127:0] lkup_rsp_data = '0;
  logic [7:0] lkup_rsp_tag = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ppe_tile #(`TILE_PARAMETERS) dut (.*);

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  longint watchdog_limit = 200000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // errors
  int errors = 0;
  longint cycle = 0;

  function automatic void error(string text);
    errors++;
    $display("BENCH ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // reference model and its tables
  ppe_model model = new();
  ppe_model alt_model = new();
  bit alt_active = 0;
  ppe_packet expected[$];
  ppe_packet late[$];
  int arrivals = 0;
  int engines = 0;
  bit hash_rev = 0;

  // reset synchronizers, two flip-flops each
  bit core_q1 = 1'b1;
  bit core_q2 = 1'b1;
  bit core_q2_delayed = 1'b1;
  bit lite_q1 = 1'b1;
  bit lite_q2 = 1'b1;

  always @(posedge clk) begin
    core_q1 <= rst_n;
    core_q2 <= core_q1;
    core_q2_delayed <= core_q2;
  end

  always @(posedge lite_clk) begin
    lite_q1 <= lite_rst_n;
    lite_q2 <= lite_q1;
  end

  // core domain state
  bit in_core_reset = 0;
  bit checks_on = 0;
  longint reset_end_edge = -1000000;
  int core_resets = 0;
  bit run_allowed = 0;
  int lite_completed = 0;

  int unsigned exp_hdr_in = 0;
  int unsigned exp_hdr_out = 0;
  int unsigned exp_frame_drop = 0;
  int unsigned exp_lkup_req = 0;
  int unsigned exp_lkup_rsp = 0;
  int unsigned exp_rsp_drop = 0;

  // expected counts after each core edge, for reads under traffic
  localparam int HISTORY = 16;
  int unsigned count_history[HISTORY][6];
  realtime core_edge_ns = -1.0;
  int unsigned read_counts[6];

  int headers_out = 0;
  int headers_in = 0;
  int in_tile = 0;
  longint last_in_edge = 0;
  longint last_out_edge = 0;

  // ingress source
  beat_t source_queue[$];
  bit source_valid = 0;
  beat_t source_beat = '0;
  int source_gap = 0;
  int source_gap_percent = 0;
  int source_gap_max = 4;
  bit source_noise = 0;
  bit source_mid_header = 0;
  random_stream rng_source = new(64'd11);

  // ingress monitor
  bit in_second = 0;
  bit [255:0] in_first_data = '0;
  bit [63:0] in_first_user = '0;

  // egress sink and monitor
  int sink_mode = 0;
  int sink_percent = 100;
  int sink_budget = 0;
  random_stream rng_sink = new(64'd13);
  bit out_second = 0;
  bit out_cut = 0;
  int out_discarded = 0;
  bit [255:0] out_first_data = '0;
  bit [63:0] out_first_user = '0;
  bit out_wait = 0;
  bit [255:0] out_last_data = '0;
  bit [63:0] out_last_user = '0;
  bit out_last_last = 0;

  // lookup engine
  int request_ready_percent = 100;
  int fixed_latency = 0;
  int response_burst = 0;
  int latency_min = 0;
  int latency_max = 0;
  int stale_percent = 0;
  bit pair_mode = 0;
  bit hold_answers = 0;
  random_stream rng_lookup = new(64'd17);
  bit [31:0] lookup_seed = 32'h1234_5678;
  bit out_valid[256];
  bit [151:0] out_key[256];
  response_t response_at[longint];
  bit [7:0] stale_pool[$];
  longint stale_since[$];
  longint out_edge[256];
  bit [7:0] held_tags[$];
  longint held_since[256];
  bit request_wait = 0;
  bit [159:0] request_last = '0;
  int requests_taken = 0;
  int hold_oldest = 0;
  bit log_requests = 0;
  longint logged_edges[$];
  bit [7:0] logged_tags[$];

  initial begin
    foreach (out_valid[i]) out_valid[i] = 0;
    foreach (out_key[i]) out_key[i] = '0;
    foreach (held_since[i]) held_since[i] = 0;
    foreach (out_edge[i]) out_edge[i] = 0;
  end

  function automatic bit in_quiet();
    return (cycle - reset_end_edge) < QUIET_CYCLES;
  endfunction

  // packets

  function automatic void accept_header(bit [511:0] window, bit [63:0] desc);
    ppe_packet packet;
    ppe_packet other;
    packet = new(arrivals, window, desc);
    arrivals++;
    model.run(packet, 6'd0);
    if (packet.error != "") error($sformatf("model, packet %0d: %s (bench program fault)", packet.number, packet.error));
    if (alt_active) begin
      other = new(packet.number, window, desc);
      alt_model.run(other, 6'd0);
      packet.has_alt = 1;
      packet.alt_window = other.window_out;
      packet.alt_desc = other.desc_out;
    end
    expected.push_back(packet);
  endfunction

  function automatic bit all_issued(ppe_packet packet);
    foreach (packet.issued[j]) if (!packet.issued[j]) return 0;
    return 1;
  endfunction

  function automatic bit keys_match(ppe_packet packet, bit [7:0] tag, bit [151:0] key);
    for (int j = 0; j < packet.keys.size(); j++) begin
      if (!packet.issued[j] && packet.keys[j] == key && packet.key_slots[j] == tag[0]) begin
        packet.issued[j] = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void match_request(bit [7:0] tag, bit [151:0] key);
    ppe_packet trial;
    foreach (late[i]) begin
      if (keys_match(late[i], tag, key)) begin
        if (all_issued(late[i])) late.delete(i);
        return;
      end
    end
    foreach (expected[i]) begin
      if (expected[i].uses_ident && !expected[i].ident_known) continue;
      if (keys_match(expected[i], tag, key)) return;
    end

    // a program that reads its thread identity is tied to the tag here
    foreach (expected[i]) begin
      if (!expected[i].uses_ident || expected[i].ident_known) continue;
      trial = new(expected[i].number, expected[i].window_in, expected[i].desc_in);
      model.run(trial, tag[7:2]);
      for (int j = 0; j < trial.keys.size(); j++) begin
        if (trial.keys[j] == key && trial.key_slots[j] == tag[0]) begin
          expected[i].window_out = trial.window_out;
          expected[i].desc_out = trial.desc_out;
          expected[i].keys = trial.keys;
          expected[i].key_slots = trial.key_slots;
          expected[i].key_phases = trial.key_phases;
          expected[i].issued = trial.issued;
          expected[i].issued[j] = 1;
          expected[i].ident_known = 1;
          expected[i].ident = tag[7:2];
          return;
        end
      end
    end
    error($sformatf("lookup request tag %02h key %038h matches no lookup of a header in the tile", tag, key));
  endfunction

  // A lookup issued after the last park may still be on its way when DONE
  // sends the header, so it is matched later.
  function automatic void settle_lookups(ppe_packet packet);
    bit found;
    bit pending;
    pending = 0;
    for (int j = 0; j < packet.keys.size(); j++) begin
      if (packet.issued[j]) continue;
      if (packet.key_phases[j] == packet.final_phase) begin
        pending = 1;
        continue;
      end
      found = 0;
      foreach (expected[i]) begin
        for (int k = 0; k < expected[i].keys.size() && !found; k++) begin
          if (expected[i].issued[k] && expected[i].keys[k] == packet.keys[j]
              && expected[i].key_slots[k] == packet.key_slots[j]) begin
            expected[i].issued[k] = 0;
            found = 1;
          end
        end
      end
      if (!found) error($sformatf("header %0d sent before its lookup %0d was requested", packet.number, j));
    end
    if (pending) late.push_back(packet);
  endfunction

  function automatic void check_header(bit [511:0] window, bit [63:0] desc);
    ppe_packet packet;
    bit match;
    if (expected.size() == 0) begin
      error($sformatf("header sent with none expected, tuser %016h", desc));
      return;
    end
    packet = expected.pop_front();
    settle_lookups(packet);
    if (packet.uses_ident && !packet.ident_known) error($sformatf("header %0d reads its identity but made no lookup", packet.number));
    match = (window == packet.window_out && desc == packet.desc_out);
    if (!match && packet.has_alt) match = (window == packet.alt_window && desc == packet.alt_desc);
    if (!match) begin
      error($sformatf("header %0d (class %0d, %0d bundles) differs from the model", packet.number,
                      packet.desc_in[3:0], packet.bundles));
      if (desc !== packet.desc_out) $display("  tuser    %016h expected %016h", desc, packet.desc_out);
      for (int w = 0; w < 16; w++) begin
        if (window[32 * w +: 32] !== packet.window_out[32 * w +: 32]) begin
          $display("  word %2d  %08h expected %08h (input %08h)", w, window[32 * w +: 32],
                   packet.window_out[32 * w +: 32], packet.window_in[32 * w +: 32]);
        end
      end
    end
  endfunction

  // core reset seen at the ports

  function automatic void core_reset_begins();
    longint edges[$];
    longint due;
    int count;
    bit pooled[256];
    in_core_reset = 1;
    checks_on = 1;
    core_resets++;
    lite_completed = 0;
    expected.delete();
    late.delete();
    in_second = 0;
    if (out_second) out_cut = 1;
    out_wait = 0;
    request_wait = 0;
    in_tile = 0;
    run_allowed = 0;
    model.hash_seed = 32'hFFFF_FFFF;
    exp_hdr_in = 0;
    exp_hdr_out = 0;
    exp_frame_drop = 0;
    exp_lkup_req = 0;
    exp_lkup_rsp = 0;
    exp_rsp_drop = 0;

    // the lookup engine still holds every request, so each will be answered
    for (int t = 0; t < 256; t++) begin
      pooled[t] = out_valid[t];
      if (out_valid[t]) begin
        stale_pool.push_back(8'(t));
        stale_since.push_back(out_edge[t]);
      end
      out_valid[t] = 0;
    end
    edges.delete();
    foreach (response_at[due]) if (response_at[due].answer) edges.push_back(due);
    foreach (edges[i]) begin
      if (!pooled[response_at[edges[i]].tag]) begin
        stale_pool.push_back(response_at[edges[i]].tag);
        stale_since.push_back(cycle);
      end
      response_at.delete(edges[i]);
    end
    held_tags.delete();

    // some answers arrive while the reset is still on
    count = stale_pool.size() / 3;
    for (int i = 0; i < count; i++) begin
      due = allocate(cycle + 1 + longint'(i));
      response_at[due] = '{tag: stale_pool[0], data: {4{rng_lookup.next()}}, answer: 1'b1};
      void'(stale_pool.pop_front());
      void'(stale_since.pop_front());
    end
  endfunction

  function automatic void core_reset_ending();
    bit [7:0] tag;

    // a response in the first cycle after the reset
    if (!response_at.exists(cycle + 1)) begin
      if (stale_pool.size() > 0) begin
        tag = stale_pool.pop_front();
        void'(stale_since.pop_front());
      end else tag = {2'(rng_lookup.range(0, (engines > 0) ? engines - 1 : 1)), 4'(rng_lookup.next()), 2'(rng_lookup.next() % 2)};
      response_at[cycle + 1] = '{tag: tag, data: {4{rng_lookup.next()}}, answer: 1'b1};
    end
  endfunction

  // Old answers land at the last cycles of the quiet period, at the maximum
  // latency from their request, or anywhere in between.
  function automatic void core_reset_ends();
    longint due;
    longint last;
    in_core_reset = 0;
    reset_end_edge = cycle;
    last = cycle + QUIET_CYCLES - 1;
    for (int i = 0; stale_pool.size() > 0; i++) begin
      if (i < 2) due = last - longint'(i);
      else if (stale_since[0] + QUIET_CYCLES > cycle && stale_since[0] + QUIET_CYCLES <= last) due = stale_since[0] + QUIET_CYCLES;
      else due = cycle + longint'(rng_lookup.range(1, QUIET_CYCLES - 80));
      while (response_at.exists(due)) due--;
      response_at[due] = '{tag: stale_pool[0], data: {4{rng_lookup.next()}}, answer: 1'b1};
      void'(stale_pool.pop_front());
      void'(stale_since.pop_front());
    end
  endfunction

  // monitors

  function automatic void check_outputs_in_reset();
    if (hdr_in_tready !== 1'b0) error("hdr_in_tready not low during the core reset");
    if (hdr_out_tvalid !== 1'b0) error("hdr_out_tvalid not low during the core reset");
    if (lkup_req_valid !== 1'b0) error("lkup_req_valid not low during the core reset");
  endfunction

  function automatic void check_known();
    if ($isunknown(hdr_in_tready)) error("hdr_in_tready unknown");
    if ($isunknown(hdr_out_tvalid)) error("hdr_out_tvalid unknown");
    if ($isunknown(lkup_req_valid)) error("lkup_req_valid unknown");
    if (hdr_out_tvalid === 1'b1 && $isunknown({hdr_out_tdata, hdr_out_tuser, hdr_out_tlast})) error("hdr_out beat unknown");
    if (lkup_req_valid === 1'b1 && $isunknown(lkup_req_data)) error("lkup_req_data unknown");
  endfunction

  function automatic void monitor_ingress();
    if (!(hdr_in_tvalid === 1'b1 && hdr_in_tready === 1'b1)) return;
    last_in_edge = cycle;
    if (!hdr_in_tlast) begin
      // a first beat discards one still waiting for its second beat
      if (!run_allowed) error("first beat accepted while CTRL.RUN is 0");
      if (in_second) exp_frame_drop++;
      in_first_data = hdr_in_tdata;
      in_first_user = hdr_in_tuser;
      in_second = 1;
    end else if (!in_second) begin
      exp_frame_drop++;
    end else begin
      in_second = 0;
      exp_hdr_in++;
      headers_in++;
      in_tile++;
      if (in_tile > TILE_CAPACITY) error($sformatf("%0d headers in the tile", in_tile));
      accept_header({hdr_in_tdata, in_first_data}, in_first_user);
      if (verbose) $display("cycle %0d: header %0d in, class %0d", cycle, arrivals - 1, in_first_user[3:0]);
    end
  endfunction

  function automatic void take_request(bit [159:0] data);
    bit [7:0] tag;
    bit [151:0] key;
    longint due;
    tag = data[159:152];
    key = data[151:0];
    if (verbose) $display("cycle %0d: request tag %02h key %038h", cycle, tag, key);
    exp_lkup_req++;
    requests_taken++;
    if (log_requests) begin
      logged_edges.push_back(cycle);
      logged_tags.push_back(tag);
    end
    if (int'(tag[7:6]) >= engines || tag[1:0] > 2'd1) begin
      error($sformatf("request tag %02h names no engine or result slot", tag));
      return;
    end
    if (out_valid[tag]) error($sformatf("request to tag %02h while its earlier request is outstanding", tag));
    match_request(tag, key);
    out_valid[tag] = 1;
    out_key[tag] = key;
    out_edge[tag] = cycle;
    if (pair_mode || hold_answers) begin
      held_tags.push_back(tag);
      held_since[tag] = cycle;
    end else begin
      due = allocate(cycle + longint'(latency()));
      if (hold_oldest > 0 && expected.size() > 0 && expected[0].issued.size() > 0 && expected[0].issued[0]
          && expected[0].keys[0] == key && expected[0].key_slots[0] == tag[0]) begin
        due = allocate(cycle + longint'(hold_oldest));
        hold_oldest = 0;
      end
      response_at[due] = '{tag: tag, data: lookup_data(key, lookup_seed), answer: 1'b1};
    end
  endfunction

  function automatic void monitor_lookup_request();
    if (in_quiet() && lkup_req_valid !== 1'b0) error("lkup_req_valid high in the quiet period");
    if (request_wait && (lkup_req_valid !== 1'b1 || lkup_req_data !== request_last)) error("lookup request changed before it was taken");
    if (lkup_req_valid === 1'b1 && lkup_req_ready === 1'b1) take_request(lkup_req_data);
    request_wait = lkup_req_valid === 1'b1 && lkup_req_ready !== 1'b1;
    request_last = lkup_req_data;
  endfunction

  function automatic void account_response();
    bit [7:0] tag;
    if (lkup_rsp_valid !== 1'b1) return;
    tag = lkup_rsp_tag;
    if (verbose) $display("cycle %0d: response tag %02h, %s", cycle, tag,
                          in_quiet() ? "quiet" : (int'(tag[7:6]) < engines && tag[1:0] < 2'd2 && out_valid[tag]) ? "delivered" : "dropped");
    if (in_quiet()) begin
      exp_rsp_drop++;
    end else if (int'(tag[7:6]) < engines && tag[1:0] < 2'd2 && out_valid[tag]) begin
      exp_lkup_rsp++;
      out_valid[tag] = 0;
    end else begin
      exp_rsp_drop++;
    end
  endfunction

  function automatic void monitor_egress();
    if (out_wait && (hdr_out_tvalid !== 1'b1 || hdr_out_tdata !== out_last_data
                     || hdr_out_tuser !== out_last_user || hdr_out_tlast !== out_last_last)) begin
      error("hdr_out beat changed before it was taken");
    end
    // the receiver frames by tlast like the ingress, and only a core reset
    // may leave it a header without its second beat
    if (hdr_out_tvalid === 1'b1 && hdr_out_tready === 1'b1) begin
      last_out_edge = cycle;
      if (hdr_out_tlast !== 1'b1) begin
        if (out_second) begin
          if (out_cut) out_discarded++;
          else error("first beat of a header while the last one has no second beat");
        end
        out_cut = 0;
        out_first_data = hdr_out_tdata;
        out_first_user = hdr_out_tuser;
        out_second = 1;
      end else if (!out_second || out_cut) begin
        error(out_cut ? "first beat after a core reset has tlast high" : "beat with tlast high and no first beat");
        out_second = 0;
        out_cut = 0;
      end else begin
        if (hdr_out_tuser !== 64'd0) error($sformatf("tuser %016h on a second beat, zero expected", hdr_out_tuser));
        out_second = 0;
        exp_hdr_out++;
        headers_out++;
        in_tile--;
        if (verbose) $display("cycle %0d: header out", cycle);
        check_header({hdr_out_tdata, out_first_data}, out_first_user);
      end
    end
    out_wait = hdr_out_tvalid === 1'b1 && hdr_out_tready !== 1'b1;
    out_last_data = hdr_out_tdata;
    out_last_user = hdr_out_tuser;
    out_last_last = hdr_out_tlast;
  endfunction

  // drivers

  // with response_burst set, answers gather and leave back to back at every
  // multiple of response_burst cycles
  function automatic int latency();
    if (response_burst > 0) return int'(((cycle + 1) / response_burst + 1) * response_burst - cycle);
    if (fixed_latency > 0) return fixed_latency;
    if (latency_max > 0) return rng_lookup.range(latency_min, latency_max);
    case (rng_lookup.range(0, 3))
      0: return rng_lookup.range(1, 4);
      1, 2: return rng_lookup.range(5, 120);
      default: return rng_lookup.range(121, 400);
    endcase
  endfunction

  function automatic longint allocate(longint due);
    while (response_at.exists(due)) due++;
    return due;
  endfunction

  function automatic void release_held();
    bit [7:0] tag;
    bit [7:0] partner;
    longint due;
    int index;
    for (int i = 0; i < held_tags.size(); i++) begin
      tag = held_tags[i];
      partner = tag ^ 8'd1;
      index = -1;
      foreach (held_tags[j]) if (held_tags[j] == partner) index = j;
      if (index >= 0) begin
        // both slots of one thread, answered in consecutive cycles
        due = cycle + longint'(rng_lookup.range(1, 30));
        while (response_at.exists(due) || response_at.exists(due + 1)) due++;
        response_at[due] = '{tag: tag, data: lookup_data(out_key[tag], lookup_seed), answer: 1'b1};
        response_at[due + 1] = '{tag: partner, data: lookup_data(out_key[partner], lookup_seed), answer: 1'b1};
        held_tags.delete(index);
        held_tags.delete((index < i) ? i - 1 : i);
        return;
      end else if (cycle - held_since[tag] > 48) begin
        due = allocate(cycle + 1);
        response_at[due] = '{tag: tag, data: lookup_data(out_key[tag], lookup_seed), answer: 1'b1};
        held_tags.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit [7:0] bad_tag();
    if (engines < 4 && rng_lookup.chance(50)) begin
      return {2'(rng_lookup.range(engines, 3)), 4'(rng_lookup.next()), 2'(rng_lookup.range(0, 1))};
    end
    return {2'(rng_lookup.range(0, engines - 1)), 4'(rng_lookup.next()), 2'(rng_lookup.range(2, 3))};
  endfunction

  bit next_rsp_valid;
  bit [7:0] next_rsp_tag;
  bit [127:0] next_rsp_data;

  function automatic void drive_lookup();
    response_t response;
    if (pair_mode) release_held();
    next_rsp_valid = 0;
    next_rsp_tag = lkup_rsp_tag;
    next_rsp_data = lkup_rsp_data;
    if (response_at.exists(cycle + 1)) begin
      response = response_at[cycle + 1];
      response_at.delete(cycle + 1);
      next_rsp_valid = 1;
      next_rsp_tag = response.tag;
      next_rsp_data = response.data;
    end else if (stale_percent > 0 && engines > 0 && rng_lookup.chance(stale_percent)) begin
      next_rsp_valid = 1;
      next_rsp_tag = bad_tag();
      next_rsp_data = {4{rng_lookup.next()}};
    end else if (source_noise) begin
      next_rsp_tag = 8'(rng_lookup.next());
      next_rsp_data = {4{rng_lookup.next()}};
    end
  endfunction

  function automatic void drive_source();
    if (hdr_in_tvalid === 1'b1 && hdr_in_tready === 1'b1 && source_valid) begin
      source_valid = 0;
      if (source_gap_percent > 0 && rng_source.chance(source_gap_percent)) source_gap = rng_source.range(1, source_gap_max);
    end
    if (!source_valid) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_queue.size() > 0) begin
        source_beat = source_queue.pop_front();
        source_valid = 1;
        source_mid_header = !source_beat.last;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit reset_cycle;
    bit sink_draw;
    bit request_draw;
    bit [255:0] noise_data;
    bit [63:0] noise_user;
    bit noise_last;
    cycle = cycle + 1;
    reset_cycle = !core_q2;
    if (reset_cycle) begin
      if (!in_core_reset) core_reset_begins();
      check_outputs_in_reset();
      if (core_q1) core_reset_ending();
    end else begin
      if (in_core_reset) begin
        core_reset_ends();
        if (verbose) $display("cycle %0d: core reset ends", cycle);
      end
      if (checks_on) begin
        check_known();
        monitor_ingress();
        monitor_lookup_request();
        account_response();
        monitor_egress();
      end
    end
    if (sink_mode == 2 && hdr_out_tvalid === 1'b1 && hdr_out_tready === 1'b1 && sink_budget > 0) sink_budget--;
    count_history[int'(cycle % HISTORY)] = '{exp_hdr_in, exp_hdr_out, exp_frame_drop, exp_lkup_req, exp_lkup_rsp, exp_rsp_drop};
    core_edge_ns = $realtime;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d, %0d headers in, %0d out, %0d expected in the tile",
               cycle, headers_in, headers_out, expected.size());
      $error("watchdog");
      $finish;
    end

    drive_source();
    drive_lookup();
    hdr_in_tvalid <= source_valid;
    if (source_valid) begin
      hdr_in_tdata <= source_beat.data;
      hdr_in_tuser <= source_beat.user;
      hdr_in_tlast <= source_beat.last;
    end else if (source_noise) begin
      noise_data = {8{rng_source.next()}};
      noise_user = {2{rng_source.next()}};
      noise_last = rng_source.next() % 2 == 0;
      hdr_in_tdata <= noise_data;
      hdr_in_tuser <= noise_user;
      hdr_in_tlast <= noise_last;
    end

    // draw first: a draw on the right of a non-blocking assignment was seen
    // to lose its state update in one simulator build
    case (sink_mode)
      1: sink_draw = 0;
      2: sink_draw = sink_budget > 0;
      default: sink_draw = (sink_percent >= 100) || rng_sink.chance(sink_percent);
    endcase
    request_draw = (request_ready_percent >= 100) || rng_lookup.chance(request_ready_percent);
    hdr_out_tready <= sink_draw;
    lkup_req_ready <= request_draw;
    lkup_rsp_valid <= next_rsp_valid;
    lkup_rsp_tag <= next_rsp_tag;
    lkup_rsp_data <= next_rsp_data;
  end

  // axi4-lite monitor

  longint lite_cycle = 0;
  bit in_lite_reset = 0;
  bit lite_checks_on = 0;
  int lite_resets = 0;
  int pending_aw = 0;
  int pending_w = 0;
  int pending_ar = 0;
  longint aw_accept_edge = 0;
  longint ar_accept_edge = 0;
  bit b_wait = 0;
  bit [1:0] b_last = '0;
  bit r_wait = 0;
  bit [33:0] r_last = '0;
  bit core_reset_lite_before = 0;

  // A read takes the counters at the core edge five cycles before the
  // lite_clk edge at which rvalid is first seen, and the counters lag the
  // ports by one edge, two for lookup responses. The core monitor of this
  // edge may not have run yet, hence the time check.
  function automatic void take_read_counts();
    longint seen;
    seen = (core_edge_ns == $realtime) ? cycle : cycle + 1;
    for (int i = 0; i < 6; i++) read_counts[i] = count_history[int'((seen - ((i >= 4) ? 7 : 6)) % HISTORY)][i];
  endfunction

  always @(posedge lite_clk) begin
    bit lite_reset_cycle;
    bit core_reset_lite;
    lite_cycle = lite_cycle + 1;
    lite_reset_cycle = !lite_q2;
    core_reset_lite = !core_q2 && !core_q2_delayed;
    if (lite_reset_cycle) begin
      if (!in_lite_reset) begin
        in_lite_reset = 1;
        lite_checks_on = 1;
        lite_resets++;
        lite_completed = 0;
        pending_aw = 0;
        pending_w = 0;
        pending_ar = 0;
        b_wait = 0;
        r_wait = 0;
      end
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        error("an AXI4-Lite ready or valid output is not low during the lite reset");
      end
    end else begin
      in_lite_reset = 0;
      if (lite_checks_on) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
          error("AXI4-Lite control output unknown");
        end
        if (core_reset_lite && core_reset_lite_before && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0) begin
          error("AXI4-Lite accepts during the core reset");
        end
        if (b_wait && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_last)) error("write response changed before it was taken");
        if (s_axil_bvalid === 1'b1) begin
          if (!b_wait && (pending_aw == 0 || pending_w == 0)) error("write response with no write accepted");
          if (s_axil_bresp !== 2'b00) error($sformatf("bresp %0d, OKAY expected", s_axil_bresp));
          if (s_axil_bready && pending_aw > 0 && pending_w > 0) begin
            pending_aw--;
            pending_w--;
            lite_completed++;
          end
        end
        if (r_wait && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_last)) error("read response changed before it was taken");
        if (s_axil_rvalid === 1'b1) begin
          if (!r_wait && pending_ar == 0) error("read response with no read accepted");
          if (!r_wait) take_read_counts();
          if (s_axil_rresp !== 2'b00) error($sformatf("rresp %0d, OKAY expected", s_axil_rresp));
          if ($isunknown(s_axil_rdata)) error("rdata unknown");
          if (s_axil_rready && pending_ar > 0) begin
            pending_ar--;
            lite_completed++;
          end
        end
        b_wait = s_axil_bvalid === 1'b1 && !s_axil_bready;
        b_last = s_axil_bresp;
        r_wait = s_axil_rvalid === 1'b1 && !s_axil_rready;
        r_last = {s_axil_rresp, s_axil_rdata};
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          pending_aw++;
          aw_accept_edge = lite_cycle;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) pending_w++;
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          pending_ar++;
          ar_accept_edge = lite_cycle;
        end
      end
    end
    core_reset_lite_before = core_reset_lite;
  end

  // axi4-lite master

  random_stream rng_lite = new(64'd19);
  int lite_gap_max = 0;
  int lite_ready_percent = 100;

  // Tasks change the port on the falling edge of clk. Verilator can commit a
  // non-blocking write from a resumed task before the clocked blocks of the
  // same edge have run, so a rising-edge drive would race the design.
  task automatic lite_write(input bit [15:0] address, input bit [31:0] data, output bit ok, input bit immediate = 1'b0);
    int order;
    bit address_done;
    bit data_done;
    ok = 0;
    order = rng_lite.range(0, 2);
    if (!immediate) begin
      @(posedge lite_clk);
      repeat (rng_lite.range(0, lite_gap_max)) @(posedge lite_clk);
    end
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'(rng_lite.next());
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      @(negedge clk);
      if (lite_rst_n !== 1'b1) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      s_axil_awvalid = !address_done && (order != 2 || data_done);
      s_axil_wvalid = !data_done && (order != 1 || address_done);
    end
    s_axil_bready = rng_lite.chance(lite_ready_percent);
    forever begin
      @(posedge lite_clk);
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        ok = 1;
        @(negedge clk);
        s_axil_bready = 1'b0;
        return;
      end
      @(negedge clk);
      if (lite_rst_n !== 1'b1) begin
        s_axil_bready = 1'b0;
        return;
      end
      s_axil_bready = rng_lite.chance(lite_ready_percent);
    end
  endtask

  task automatic lite_read(input bit [15:0] address, output bit [31:0] data, output bit ok, input bit immediate = 1'b0);
    bit address_done;
    ok = 0;
    data = '0;
    if (!immediate) begin
      @(posedge lite_clk);
      repeat (rng_lite.range(0, lite_gap_max)) @(posedge lite_clk);
    end
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_done = 0;
    while (!address_done) begin
      @(posedge lite_clk);
      address_done = s_axil_arready === 1'b1;
      @(negedge clk);
      if (lite_rst_n !== 1'b1) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      s_axil_arvalid = !address_done;
    end
    s_axil_rready = rng_lite.chance(lite_ready_percent);
    forever begin
      @(posedge lite_clk);
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        ok = 1;
        data = s_axil_rdata;
        @(negedge clk);
        s_axil_rready = 1'b0;
        return;
      end
      @(negedge clk);
      if (lite_rst_n !== 1'b1) begin
        s_axil_rready = 1'b0;
        return;
      end
      s_axil_rready = rng_lite.chance(lite_ready_percent);
    end
  endtask

  // register access

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit ok;
    if (verbose) $display("cycle %0d: write %04h %08h", cycle, address, data);
    if (address == A_CTRL && data[0]) run_allowed = 1;
    lite_write(address, data, ok);
    if (!ok) error($sformatf("write to %04h did not complete", address));
    if (address == A_CTRL) run_allowed = data[0];
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit ok;
    lite_read(address, data, ok);
    if (!ok) error($sformatf("read of %04h did not complete", address));
    if (verbose) $display("cycle %0d: read %04h %08h", cycle, address, data);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask, input string name);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) error($sformatf("%s reads %08h, %08h expected (mask %08h)", name, data, value, mask));
  endtask

  task automatic write_bundle(input int address, input bundle_t b);
    for (int w = 0; w < 4; w++) reg_write(a_code(address, w), b[32 * w +: 32]);
    model.code[address] = b;
  endtask

  task automatic read_bundle(input int address, output bundle_t b);
    bit [31:0] word;
    for (int w = 0; w < 4; w++) begin
      reg_read(a_code(address, w), word);
      b[32 * w +: 32] = word;
    end
  endtask

  task automatic load_program(input int base, input program_t code);
    foreach (code[i]) write_bundle((base + i) % 1024, code[i]);
  endtask

  task automatic set_const(input int k, input bit [31:0] value);
    reg_write(a_const(k), value);
    model.consts[k] = value;
  endtask

  task automatic set_dispatch(input int k, input int address);
    reg_write(a_dispatch(k), 32'(address));
    model.dispatch[k] = 10'(address);
  endtask

  task automatic check_counters(input string when);
    int stale;
    stale = stale_percent;
    stale_percent = 0;
    wait_cycles(4);
    reg_expect(A_CNT_HDR_IN, exp_hdr_in, '1, {"CNT_HDR_IN ", when});
    reg_expect(A_CNT_HDR_OUT, exp_hdr_out, '1, {"CNT_HDR_OUT ", when});
    reg_expect(A_CNT_FRAME_DROP, exp_frame_drop, '1, {"CNT_FRAME_DROP ", when});
    reg_expect(A_CNT_LKUP_REQ, exp_lkup_req, '1, {"CNT_LKUP_REQ ", when});
    reg_expect(A_CNT_LKUP_RSP, exp_lkup_rsp, '1, {"CNT_LKUP_RSP ", when});
    reg_expect(A_CNT_RSP_DROP, exp_rsp_drop, '1, {"CNT_RSP_DROP ", when});
    stale_percent = stale;
  endtask

  // headers

  random_stream rng_test = new(64'd23);

  function automatic void send_header(bit [511:0] window, bit [63:0] desc);
    source_queue.push_back('{data: window[255:0], user: desc, last: 1'b0});
    source_queue.push_back('{data: window[511:256], user: {rng_test.next(), rng_test.next()}, last: 1'b1});
  endfunction

  int header_sequence = 0;

  function automatic bit [511:0] random_window();
    bit [511:0] window;
    for (int w = 0; w < 16; w++) window[32 * w +: 32] = rng_test.next();
    window[OFF_SEQUENCE +: 32] = 32'(header_sequence);
    header_sequence++;
    return window;
  endfunction

  function automatic bit [63:0] random_desc(int class_number);
    bit [63:0] desc;
    desc = {rng_test.next(), rng_test.next()};
    desc[3:0] = 4'(class_number);
    return desc;
  endfunction

  function automatic void send_random(int class_number);
    send_header(random_window(), random_desc(class_number));
  endfunction

  function automatic void send_forwarding(int class_number);
    bit [511:0] window;
    window = random_window();
    window[8 * 12 +: 8] = 8'h08;
    window[8 * 13 +: 8] = 8'h00;
    window[8 * 14 +: 8] = 8'h45;
    window[8 * 22 +: 8] = 8'(rng_test.range(2, 255));
    send_header(window, random_desc(class_number));
  endfunction

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lookups_busy();
    if (response_at.size() > 0 || held_tags.size() > 0) return 1;
    foreach (out_valid[t]) if (out_valid[t]) return 1;
    return 0;
  endfunction

  task automatic wait_idle(input string when);
    longint limit;
    limit = cycle + 40000;
    while (source_queue.size() > 0 || source_valid || expected.size() > 0 || late.size() > 0 || in_second || (out_second && !out_cut) || lookups_busy()) begin
      @(posedge clk);
      if (cycle > limit) begin
        error($sformatf("tile not idle %s: %0d beats to send, %0d headers expected", when, source_queue.size(), expected.size()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_headers_out(input int count);
    while (headers_out < count) @(posedge clk);
  endtask

  // an outstanding request is answered in the last cycle before the reset
  // takes effect, two edges after the pin falls
  function automatic void answer_before_reset();
    if (response_at.exists(cycle + 2)) return;
    foreach (response_at[due]) begin
      if (response_at[due].answer && out_valid[response_at[due].tag] && due > cycle + 2) begin
        response_at[cycle + 2] = response_at[due];
        response_at.delete(due);
        return;
      end
    end
  endfunction

  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    answer_before_reset();
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    while (!in_core_reset) @(posedge clk);
    while (in_core_reset) @(posedge clk);
  endtask

  task automatic pulse_lite_reset(input int length);
    @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b0;
    repeat (length) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
    while (!in_lite_reset) @(posedge lite_clk);
    while (in_lite_reset) @(posedge lite_clk);
  endtask

  // bring-up

  task automatic bring_up();
    bit [31:0] data;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    while (in_core_reset || !checks_on) @(posedge clk);
    while (in_lite_reset || !lite_checks_on) @(posedge lite_clk);

    reg_read(A_STATUS, data);
    engines = int'(data[1:0]);
    if (engines < 1 || engines > 3) error($sformatf("STATUS.ENGINES reads %0d", engines));
    if (engines < 1) engines = 1;
    if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers after reset", data[14:8]));
    if (data[16] !== 1'b1) error("STATUS.QUIET is 0 right after the core reset");
    reg_read(A_FEATURES, data);
    hash_rev = data[0];
    if (data[31:1] !== '0) error($sformatf("FEATURES reads %08h", data));
    reg_expect(A_REVISION, 32'(METAL_REVISION), '1, "REVISION after reset");
    reg_expect(A_HASH_SEED, hash_rev ? 32'hFFFF_FFFF : 32'h0, '1, "HASH_SEED after reset");
    reg_expect(A_CTRL, 0, '1, "CTRL after reset");
    model.hash_rev = hash_rev;
    model.hash_seed = 32'hFFFF_FFFF;
    model.lookup_seed = lookup_seed;
    $display("bench: %0d engines, %s revision, test %s, seed %0d, period %0.3f ns",
             engines, hash_rev ? "flow-hash" : "base", test_name, seed, period_ns);
  endtask

  task automatic load_forwarding(input int base);
    for (int k = 0; k < 16; k++) set_const(k, forwarding_const(k));
    for (int k = 0; k < 16; k++) set_dispatch(k, base);
  endtask

  task automatic finish_test();
    bit [31:0] data;
    wait_idle("at the end");
    check_counters("at the end");
    reg_read(A_STATUS, data);
    if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers in the idle tile", data[14:8]));
    if (!in_quiet() && data[16] !== 1'b0) error("STATUS.QUIET is 1 after the quiet period");
    if (data[1:0] !== 2'(engines)) error($sformatf("STATUS.ENGINES changed to %0d", data[1:0]));
    if (expected.size() != 0) error($sformatf("%0d headers never sent", expected.size()));
    if (late.size() != 0) error($sformatf("header %0d sent, but its last lookup never requested", late[0].number));
    if (errors == 0 && headers_out == 0 && test_name != "lite_reset") error("no header went through");
    $display("bench: %0d headers in, %0d out, %0d lookup requests, %0d cycles", headers_in, headers_out, requests_taken, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  `include "ppe_tile_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_source = new(64'(seed) * 64'd1000 + 64'd1);
    rng_sink = new(64'(seed) * 64'd1000 + 64'd2);
    rng_lookup = new(64'(seed) * 64'd1000 + 64'd3);
    rng_lite = new(64'(seed) * 64'd1000 + 64'd4);
    rng_test = new(64'(seed) * 64'd1000 + 64'd5);
    lookup_seed = rng_test.next();
    case (test_name)
      "workload": test_workload();
      "uneven": test_uneven();
      "random": test_random();
      "conflict": test_conflict();
      "axil": test_axil();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "first_access": test_first_access();
      "hazards": test_hazards();
      "egress_full": test_egress_full();
      "framing": test_framing();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
