module ppe_ingress #(
  parameter int ENGINES = 2
) (
  input clk,
  input rst,
  input scan_en,
  input run,

  input hdr_in_tvalid,
  output hdr_in_tready,
  input [255:0] hdr_in_tdata,
  input [63:0] hdr_in_tuser,
  input hdr_in_tlast,

  output logic [ENGINES-1:0] hdr_valid,
  input [ENGINES-1:0] hdr_ready,
  output logic [ENGINES-1:0] hdr_last,
  output logic [ENGINES*256-1:0] hdr_data,
  output logic [ENGINES*64-1:0] hdr_desc,
  output logic [ENGINES*6-1:0] hdr_slot,
  input [ENGINES-1:0] hdr_room,

  input slot_free,
  output logic [6:0] headers_in_tile,
  output logic event_hdr_in,
  output logic event_frame_drop
);

  localparam int SLOTS = 64;
  localparam int ENGINE_BITS = ENGINES > 2 ? 2 : 1;

  logic ready;
  logic take;
  logic first_beat;
  logic replace_beat;
  logic second_beat;
  logic drop_beat;
  logic expect_second;
  logic complete;
  logic first_sent;
  logic next_expect_second;
  logic next_complete;
  logic [6:0] slots_used;
  logic [6:0] next_slots_used;
  logic slot_room;
  logic [5:0] next_slot;
  logic first_clk;
  logic second_clk;
  logic [255:0] first_data;
  logic [63:0] first_user;
  logic [255:0] second_data;
  logic [5:0] held_slot;
  logic pin_drain;
  logic [ENGINES-1:0] room;
  logic [ENGINES-1:0] slice_full;
  logic [ENGINES-1:0] slice_load;
  logic [ENGINE_BITS-1:0] last_engine;
  logic [ENGINE_BITS-1:0] destination;
  logic [ENGINE_BITS-1:0] choice;
  logic pin_offer;
  logic [255:0] offer_data;

  // ready comes from a register
  assign hdr_in_tready = ready && !rst;
  assign take = hdr_in_tvalid && hdr_in_tready;
  assign first_beat = take && !expect_second && !hdr_in_tlast;
  assign drop_beat = take && !expect_second && hdr_in_tlast;
  assign replace_beat = take && expect_second && !hdr_in_tlast;
  assign second_beat = take && expect_second && hdr_in_tlast;

  // header held until both beats are in
  // A beat with tlast low while a first beat waits replaces that beat, which
  // keeps its egress slot, so a header cut at its sender never reaches an
  // engine and never joins the next one.
  ppe_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_beat || replace_beat),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= hdr_in_tdata;
    first_user <= hdr_in_tuser;
  end

  ppe_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_beat),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk)
    second_data <= hdr_in_tdata;

  always_ff @(posedge clk) begin
    if (first_beat)
      held_slot <= next_slot;
  end

  // framing, egress slots and the header count
  assign next_expect_second = first_beat || (expect_second && !second_beat);
  assign next_complete = second_beat || (complete && !(pin_drain && first_sent));
  assign next_slots_used = slots_used + 7'(first_beat) - 7'(slot_free);

  // fewer than SLOTS headers after this cycle, without an adder behind the input port
  assign slot_room = slots_used < 7'(SLOTS - 1)
                     || (slots_used == 7'(SLOTS - 1) && (!first_beat || slot_free))
                     || (slots_used == 7'(SLOTS) && slot_free && !first_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      expect_second <= 1'b0;
      complete <= 1'b0;
      first_sent <= 1'b0;
      slots_used <= '0;
      next_slot <= '0;
      event_hdr_in <= 1'b0;
      event_frame_drop <= 1'b0;
    end else begin
      ready <= run && (next_expect_second || (!next_complete && slot_room && room != '0));
      expect_second <= next_expect_second;
      complete <= next_complete;
      if (pin_drain)
        first_sent <= !first_sent;
      slots_used <= next_slots_used;
      if (first_beat)
        next_slot <= next_slot + 6'd1;
      event_hdr_in <= second_beat;
      event_frame_drop <= drop_beat || replace_beat;
    end
  end

  // a header whose first beat is taken but not its second is not yet in the tile
  assign headers_in_tile = slots_used - 7'(expect_second);

  // engine choice, round robin over the engines with room
  always_comb begin
    room = hdr_room;
    for (int engine = 1; engine < ENGINES; engine++)
      room[engine] = hdr_room[engine] && !slice_full[engine];
  end

  always_comb begin
    choice = last_engine;
    for (int step = ENGINES; step >= 1; step--) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if ((int'(last_engine) + step) % ENGINES == engine && room[engine])
          choice = ENGINE_BITS'(engine);
      end
    end
  end

  // the engine is picked as a first beat comes in and picked again only while that
  // engine has no room, so a beat offered to an engine stays offered; the second beat
  // follows the first
  assign pin_offer = complete && (first_sent || room[destination]);
  assign offer_data = first_sent ? second_data : first_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= ENGINE_BITS'(ENGINES - 1);
      destination <= '0;
    end else begin
      if (first_beat || (complete && !first_sent && !room[destination]))
        destination <= choice;
      if (pin_drain && !first_sent)
        last_engine <= destination;
    end
  end

  // engine 0 sits beside the west pins and is fed from the held beats
  assign hdr_valid[0] = pin_offer && destination == '0;
  assign hdr_last[0] = first_sent;
  assign hdr_data[255:0] = offer_data;
  assign hdr_desc[63:0] = first_user;
  assign hdr_slot[5:0] = held_slot;
  assign slice_full[0] = 1'b0;
  assign slice_load[0] = 1'b0;

  always_comb begin
    pin_drain = hdr_valid[0] && hdr_ready[0];
    for (int engine = 1; engine < ENGINES; engine++)
      pin_drain = pin_drain || slice_load[engine];
  end

  // the other engines sit across the die, behind one register slice each
  for (genvar engine = 1; engine < ENGINES; engine++) begin : g_slice
    logic slice_clk;
    logic slice_valid;
    logic slice_last;
    logic [255:0] slice_data;
    logic [63:0] slice_desc;
    logic [5:0] slice_slot;

    assign slice_load[engine] = pin_offer && destination == ENGINE_BITS'(engine) && !slice_full[engine];

    ppe_clock_gate u_slice_gate (
      .clk(clk),
      .enable(slice_load[engine]),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_last <= first_sent;
      slice_data <= offer_data;
      slice_desc <= first_user;
      slice_slot <= held_slot;
    end

    always_ff @(posedge clk) begin
      if (rst)
        slice_valid <= 1'b0;
      else if (slice_load[engine])
        slice_valid <= 1'b1;
      else if (hdr_ready[engine])
        slice_valid <= 1'b0;
    end

    assign slice_full[engine] = slice_valid;
    assign hdr_valid[engine] = slice_valid;
    assign hdr_last[engine] = slice_last;
    assign hdr_data[engine*256 +: 256] = slice_data;
    assign hdr_desc[engine*64 +: 64] = slice_desc;
    assign hdr_slot[engine*6 +: 6] = slice_slot;
  end

endmodule
