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

bind ppe_sched ppe_sched_assertions u_assertions (.*);
