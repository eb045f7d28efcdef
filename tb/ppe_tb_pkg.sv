package ppe_tb_pkg;

  // bundle layout, high to low
  typedef struct packed {
    bit [2:0] br_op;
    bit [3:0] flag_hi;
    bit [3:0] flag_lo;
    bit [9:0] target1;
    bit [9:0] target2;
    bit [9:0] target3;
    bit [3:0] rw_mask;
    bit [4:0] rw_word;
    bit [5:0] rw_src;
    bit [3:0] alu1_op;
    bit [4:0] alu1_dst;
    bit [5:0] alu1_a;
    bit [5:0] alu1_b;
    bit [3:0] alu0_op;
    bit [4:0] alu0_dst;
    bit [5:0] alu0_a;
    bit [5:0] alu0_b;
    bit       ext1_en;
    bit [4:0] ext1_dst;
    bit [8:0] ext1_offset;
    bit       ext0_en;
    bit [4:0] ext0_dst;
    bit [8:0] ext0_offset;
  } bundle_t;

  // compare/alu ops
  localparam int OP_NOP = 0;
  localparam int OP_ADD = 1;
  localparam int OP_SUB = 2;
  localparam int OP_AND = 3;
  localparam int OP_OR = 4;
  localparam int OP_XOR = 5;
  localparam int OP_SHL = 6;
  localparam int OP_SHR = 7;
  localparam int OP_CEQ = 8;
  localparam int OP_CNE = 9;
  localparam int OP_CLT = 10;
  localparam int OP_CGE = 11;
  localparam int OP_CTST = 12;
  localparam int OP_HASH = 15;

  // branch ops
  localparam bit [2:0] BR_NEXT = 3'd0;
  localparam bit [2:0] BR_SEL = 3'd1;
  localparam bit [2:0] BR_JUMP = 3'd2;
  localparam bit [2:0] BR_LKUP = 3'd3;
  localparam bit [2:0] BR_LKWAIT = 3'd4;
  localparam bit [2:0] BR_WAIT = 3'd5;
  localparam bit [2:0] BR_DONE = 3'd6;
  localparam bit [2:0] BR_RESERVED = 3'd7;

  // operand sources
  localparam int SRC_DESC_LO = 48;
  localparam int SRC_DESC_HI = 49;
  localparam int SRC_IDENT = 58;
  localparam int SRC_ZERO = 59;

  function automatic int c(int k);
    return 32 + k;
  endfunction

  function automatic int res(int slot, int word);
    return 50 + 4 * slot + word;
  endfunction

  // register map
  localparam bit [15:0] A_CTRL = 16'h0000;
  localparam bit [15:0] A_STATUS = 16'h0004;
  localparam bit [15:0] A_FEATURES = 16'h0008;
  localparam bit [15:0] A_REVISION = 16'h000C;
  localparam bit [15:0] A_CNT_HDR_IN = 16'h0010;
  localparam bit [15:0] A_CNT_HDR_OUT = 16'h0014;
  localparam bit [15:0] A_CNT_FRAME_DROP = 16'h0018;
  localparam bit [15:0] A_CNT_LKUP_REQ = 16'h001C;
  localparam bit [15:0] A_CNT_LKUP_RSP = 16'h0020;
  localparam bit [15:0] A_CNT_RSP_DROP = 16'h0024;
  localparam bit [15:0] A_HASH_SEED = 16'h0040;

  // metal revision that REVISION must read
  localparam logic [3:0] METAL_REVISION = 4'd0;

  function automatic bit [15:0] a_dispatch(int k);
    return 16'h0100 + 16'(4 * k);
  endfunction

  function automatic bit [15:0] a_const(int k);
    return 16'h0200 + 16'(4 * k);
  endfunction

  function automatic bit [15:0] a_code(int bundle, int word);
    return 16'h4000 + 16'(16 * bundle + 4 * word);
  endfunction

  // assembler
  function automatic bundle_t extract(bundle_t b, int slot, int dst, int offset);
    if (slot == 0) begin
      b.ext0_en = 1;
      b.ext0_dst = 5'(dst);
      b.ext0_offset = 9'(offset);
    end else begin
      b.ext1_en = 1;
      b.ext1_dst = 5'(dst);
      b.ext1_offset = 9'(offset);
    end
    return b;
  endfunction

  function automatic bundle_t alu(bundle_t b, int slot, int op, int dst, int src_a, int src_b);
    if (slot == 0) begin
      b.alu0_op = 4'(op);
      b.alu0_dst = 5'(dst);
      b.alu0_a = 6'(src_a);
      b.alu0_b = 6'(src_b);
    end else begin
      b.alu1_op = 4'(op);
      b.alu1_dst = 5'(dst);
      b.alu1_a = 6'(src_a);
      b.alu1_b = 6'(src_b);
    end
    return b;
  endfunction

  function automatic bundle_t rewrite(bundle_t b, bit [3:0] mask, int word, int src);
    b.rw_mask = mask;
    b.rw_word = 5'(word);
    b.rw_src = 6'(src);
    return b;
  endfunction

  function automatic bundle_t sel(bundle_t b, int flag_hi, int flag_lo, int target1, int target2, int target3);
    b.br_op = BR_SEL;
    b.flag_hi = 4'(flag_hi);
    b.flag_lo = 4'(flag_lo);
    b.target1 = 10'(target1);
    b.target2 = 10'(target2);
    b.target3 = 10'(target3);
    return b;
  endfunction

  function automatic bundle_t jump(bundle_t b, int target);
    b.br_op = BR_JUMP;
    b.target1 = 10'(target);
    return b;
  endfunction

  function automatic bundle_t lkup(bundle_t b, int slot);
    b.br_op = BR_LKUP;
    b.target1 = 10'(slot);
    return b;
  endfunction

  function automatic bundle_t lkwait(bundle_t b, int slot);
    b.br_op = BR_LKWAIT;
    b.target1 = 10'(slot);
    return b;
  endfunction

  function automatic bundle_t wait_all(bundle_t b);
    b.br_op = BR_WAIT;
    return b;
  endfunction

  function automatic bundle_t done(bundle_t b);
    b.br_op = BR_DONE;
    return b;
  endfunction

  // random numbers, splitmix64. The state lives in an object because one
  // simulator build lost updates of a state passed as an inout argument
  class random_stream;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] r;
      r = next();
      return low + int'(r % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // lookup engine answer, a fixed function of key and seed
  function automatic bit [127:0] lookup_data(bit [151:0] key, bit [31:0] seed);
    bit [127:0] result;
    bit [31:0] h;
    bit [31:0] chunk;
    for (int w = 0; w < 4; w++) begin
      h = seed ^ (32'h9E37_79B9 * 32'(w + 1));
      for (int k = 0; k < 5; k++) begin
        chunk = (k < 4) ? key[32 * k +: 32] : {8'h00, key[151:128]};
        h = h ^ chunk;
        h = h * 32'h85EB_CA6B;
        h = h ^ (h >> 13);
        h = h * 32'hC2B2_AE35;
        h = h ^ (h >> 16);
      end
      result[32 * w +: 32] = h;
    end
    return result;
  endfunction

  // crc-32 of the hash op, msb first, no reflection, no final inversion
  function automatic bit [31:0] crc32(bit [31:0] seed, bit [127:0] message);
    bit [31:0] crc;
    bit feedback;
    crc = seed;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

endpackage
