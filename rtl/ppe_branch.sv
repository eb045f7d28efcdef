module ppe_branch (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  d_op,
  input  logic [3:0]  d_flag_hi,
  input  logic [3:0]  d_flag_lo,
  input  logic [9:0]  d_target1,
  input  logic [9:0]  d_target2,
  input  logic [9:0]  d_target3,
  input  logic [1:0]  d_compare,
  input  logic [3:0]  d_compare_flag0,
  input  logic [3:0]  d_compare_flag1,

  input  logic        x_valid,
  input  logic [1:0]  compare_result,

  input  logic        flag_load,
  input  logic [15:0] flag_value,
  output logic [15:0] flags,

  input  logic        fetch_advance,
  input  logic        fetch_switch,
  input  logic [9:0]  switch_pc,
  output logic        redirect,
  output logic [9:0]  fetch_pc
);

  localparam logic [2:0] OP_SEL = 3'd1;
  localparam logic [2:0] OP_JUMP = 3'd2;

  logic [2:0] x_op;
  logic [3:0] x_flag_hi;
  logic [3:0] x_flag_lo;
  logic [9:0] x_target1;
  logic [9:0] x_target2;
  logic [9:0] x_target3;
  logic [1:0] x_compare;
  logic [3:0] x_compare_flag0;
  logic [3:0] x_compare_flag1;
  logic [1:0] x_hi_written;
  logic [1:0] x_lo_written;
  logic flag_hi;
  logic flag_lo;
  logic [1:0] choice;
  logic [9:0] target;
  logic [15:0] flags_next;

  // x stage registers
  // The matches of this bundle's compare destinations against the two
  // selected flags are made in d, so that only the compares themselves
  // stay in front of the target choice.
  always_ff @(posedge clk) begin
    x_op <= d_op;
    x_flag_hi <= d_flag_hi;
    x_flag_lo <= d_flag_lo;
    x_target1 <= d_target1;
    x_target2 <= d_target2;
    x_target3 <= d_target3;
    x_compare <= d_compare;
    x_compare_flag0 <= d_compare_flag0;
    x_compare_flag1 <= d_compare_flag1;
    x_hi_written[0] <= d_compare[0] && d_compare_flag0 == d_flag_hi;
    x_hi_written[1] <= d_compare[1] && d_compare_flag1 == d_flag_hi;
    x_lo_written[0] <= d_compare[0] && d_compare_flag0 == d_flag_lo;
    x_lo_written[1] <= d_compare[1] && d_compare_flag1 == d_flag_lo;
  end

  // flags as this bundle's compares leave them
  always_comb begin
    if (x_hi_written[1])
      flag_hi = compare_result[1];
    else if (x_hi_written[0])
      flag_hi = compare_result[0];
    else
      flag_hi = flags[x_flag_hi];
  end

  always_comb begin
    if (x_lo_written[1])
      flag_lo = compare_result[1];
    else if (x_lo_written[0])
      flag_lo = compare_result[0];
    else
      flag_lo = flags[x_flag_lo];
  end

  // target choice
  assign choice = {flag_hi, flag_lo};

  always_comb begin
    if (x_op == OP_SEL && choice == 2'd2)
      target = x_target2;
    else if (x_op == OP_SEL && choice == 2'd3)
      target = x_target3;
    else
      target = x_target1;
  end

  assign redirect = x_valid && (x_op == OP_JUMP || (x_op == OP_SEL && choice != 2'd0));

  // next fetch address
  always_ff @(posedge clk) begin
    if (rst)
      fetch_pc <= '0;
    else if (redirect)
      fetch_pc <= target;
    else if (fetch_switch)
      fetch_pc <= switch_pc;
    else if (fetch_advance)
      fetch_pc <= fetch_pc + 10'd1;
  end

  // flag register, slot 1 over slot 0
  always_comb begin
    flags_next = flags;
    for (int index = 0; index < 16; index++) begin
      if (x_compare[1] && x_compare_flag1 == 4'(index))
        flags_next[index] = compare_result[1];
      else if (x_compare[0] && x_compare_flag0 == 4'(index))
        flags_next[index] = compare_result[0];
    end
  end

  always_ff @(posedge clk) begin
    if (flag_load)
      flags <= flag_value;
    else if (x_valid)
      flags <= flags_next;
  end

endmodule
