module ppe_lookup #(
  parameter int ENGINES = 2,
  parameter int QUIET_CYCLES = 512
) (
  input clk,
  input rst,
  input scan_en,

  input [ENGINES-1:0] lkreq_valid,
  output logic [ENGINES-1:0] lkreq_ready,
  input [ENGINES*4-1:0] lkreq_thread,
  input [ENGINES-1:0] lkreq_slot,
  input [ENGINES*152-1:0] lkreq_key,

  output logic [ENGINES-1:0] rsp_valid,
  output logic [3:0] rsp_thread,
  output logic rsp_slot,
  output logic [127:0] rsp_data,

  output lkup_req_valid,
  input lkup_req_ready,
  output logic [159:0] lkup_req_data,
  input lkup_rsp_valid,
  input [127:0] lkup_rsp_data,
  input [7:0] lkup_rsp_tag,

  output quiet,
  output logic event_lkup_req,
  output logic event_lkup_rsp,
  output logic event_rsp_drop
);

  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);
  localparam int POINTER_BITS = ENGINES > 2 ? 2 : 1;
  localparam int ENTRY_BITS = 4 + 1 + 152;

  logic [QUIET_BITS-1:0] quiet_count;
  logic [ENGINES-1:0][2:0] write_pointer;
  logic [ENGINES-1:0][2:0] read_pointer;
  logic [ENGINES-1:0][3:0][ENTRY_BITS-1:0] entry;
  logic [ENGINES-1:0] push;
  logic [ENGINES-1:0] waiting;
  logic [ENGINES-1:0] pop;
  logic [ENGINES-1:0] choice;
  logic [POINTER_BITS-1:0] priority_engine;
  logic [ENTRY_BITS-1:0] head;
  logic [1:0] head_engine;
  logic request_valid;
  logic request_load;
  logic request_clk;
  logic [ENGINES-1:0][15:0][1:0] outstanding;
  logic [3:0][15:0][1:0] outstanding_by_tag;
  logic response_valid;
  logic response_quiet;
  logic [7:0] response_tag;
  logic [127:0] response_data;
  logic response_hit;
  logic response_clk;
  logic [1:0] response_engine;

  // quiet period after a core reset
  always_ff @(posedge clk) begin
    if (rst)
      quiet_count <= QUIET_BITS'(QUIET_CYCLES);
    else if (quiet_count != '0)
      quiet_count <= quiet_count - 1'b1;
  end

  assign quiet = quiet_count != '0;

  // request queues, four entries an engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_queue
    assign lkreq_ready[engine] = (write_pointer[engine] ^ read_pointer[engine]) != 3'b100;
    assign push[engine] = lkreq_valid[engine] && lkreq_ready[engine];
    assign waiting[engine] = write_pointer[engine] != read_pointer[engine];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[engine] <= '0;
        read_pointer[engine] <= '0;
      end else begin
        if (push[engine])
          write_pointer[engine] <= write_pointer[engine] + 3'd1;
        if (pop[engine])
          read_pointer[engine] <= read_pointer[engine] + 3'd1;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_BITS-1:0] entry_word;

      ppe_clock_gate u_gate (
        .clk(clk),
        .enable(push[engine] && write_pointer[engine][1:0] == 2'(slot)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_word <= {lkreq_thread[engine*4 +: 4], lkreq_slot[engine], lkreq_key[engine*152 +: 152]};

      assign entry[engine][slot] = entry_word;
    end
  end

  // round robin between the queues
  always_comb begin
    choice = '0;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if ((int'(priority_engine) + step) % ENGINES == engine && waiting[engine]) begin
          choice = '0;
          choice[engine] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    head = '0;
    head_engine = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (choice[engine]) begin
        head = entry[engine][read_pointer[engine][1:0]];
        head_engine = 2'(engine);
      end
    end
  end

  assign request_load = (!request_valid || lkup_req_ready) && waiting != '0 && !quiet;
  assign pop = request_load ? choice : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_engine <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (pop[engine])
          priority_engine <= POINTER_BITS'((engine + 1) % ENGINES);
      end
    end
  end

  // request output stage
  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else if (request_load)
      request_valid <= 1'b1;
    else if (lkup_req_ready)
      request_valid <= 1'b0;
  end

  ppe_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  // tag: engine, thread, result slot
  always_ff @(posedge request_clk)
    lkup_req_data <= {head_engine, head[156:153], 1'b0, head[152], head[151:0]};

  assign lkup_req_valid = request_valid && !rst;

  // response input stage
  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= lkup_rsp_valid;
    response_quiet <= quiet;
    response_tag <= lkup_rsp_tag;
    response_data <= lkup_rsp_data;
  end

  // steering by tag, engines beyond ENGINES have nothing outstanding
  always_comb begin
    outstanding_by_tag = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      outstanding_by_tag[engine] = outstanding[engine];
  end

  assign response_engine = response_tag[7:6];
  assign response_hit = response_valid && !response_quiet && !response_tag[1]
                        && outstanding_by_tag[response_engine][response_tag[5:2]][response_tag[0]];

  // delivery to the engine from a second register, since the engine's result memory
  // port decision follows rsp_valid in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
      event_lkup_rsp <= 1'b0;
      event_rsp_drop <= 1'b0;
      event_lkup_req <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        rsp_valid[engine] <= response_hit && response_engine == 2'(engine);
      event_lkup_rsp <= response_hit;
      event_rsp_drop <= response_valid && !response_hit;
      event_lkup_req <= lkup_req_valid && lkup_req_ready;
    end
  end

  ppe_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_thread <= response_tag[5:2];
    rsp_slot <= response_tag[0];
    rsp_data <= response_data;
  end

  // outstanding lookups, set when a request enters a queue and cleared by its response
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int thread = 0; thread < 16; thread++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (rst)
            outstanding[engine][thread][slot] <= 1'b0;
          else if (push[engine] && lkreq_thread[engine*4 +: 4] == 4'(thread) && lkreq_slot[engine] == 1'(slot))
            outstanding[engine][thread][slot] <= 1'b1;
          else if (response_hit && response_engine == 2'(engine) && response_tag[5:2] == 4'(thread) && response_tag[0] == 1'(slot))
            outstanding[engine][thread][slot] <= 1'b0;
        end
      end
    end
  end

endmodule
