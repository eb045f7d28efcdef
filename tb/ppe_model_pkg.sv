package ppe_model_pkg;
  import ppe_tb_pkg::*;

  class ppe_packet;
    int number;
    bit [511:0] window_in;
    bit [63:0] desc_in;
    bit [511:0] window_out;
    bit [63:0] desc_out;
    bit [151:0] keys[$];
    bit key_slots[$];
    int key_phases[$];
    bit issued[$];
    int final_phase;
    int bundles;
    bit uses_ident;
    bit ident_known;
    bit [5:0] ident;
    bit has_alt;
    bit [511:0] alt_window;
    bit [63:0] alt_desc;
    string error;

    function new(int arrival, bit [511:0] window, bit [63:0] desc);
      number = arrival;
      window_in = window;
      desc_in = desc;
      window_out = '0;
      desc_out = '0;
      bundles = 0;
      final_phase = 0;
      uses_ident = 0;
      ident_known = 0;
      ident = '0;
      has_alt = 0;
      alt_window = '0;
      alt_desc = '0;
      error = "";
    endfunction
  endclass

  // one thread running one packet, timing-free
  class ppe_model;
    bundle_t code[1024];
    bit [9:0] dispatch[16];
    bit [31:0] consts[16];
    bit hash_rev;
    bit [31:0] hash_seed;
    bit [31:0] lookup_seed;
    int max_bundles;

    bit [31:0] regs[32];
    bit [31:0] next_regs[32];
    bit [15:0] flags;
    bit [15:0] next_flags;
    bit [511:0] window;
    bit [63:0] desc;
    bit [127:0] visible[2];
    bit visible_ok[2];
    bit [127:0] pending[2];
    bit outstanding[2];
    bit [5:0] thread_ident;
    int parks;
    ppe_packet current;

    function new();
      foreach (code[i]) code[i] = '0;
      foreach (dispatch[i]) dispatch[i] = '0;
      foreach (consts[i]) consts[i] = '0;
      hash_rev = 0;
      hash_seed = '0;
      lookup_seed = '0;
      max_bundles = 4000;
    endfunction

    function void copy_tables(ppe_model other);
      code = other.code;
      dispatch = other.dispatch;
      consts = other.consts;
      hash_rev = other.hash_rev;
      hash_seed = other.hash_seed;
      lookup_seed = other.lookup_seed;
    endfunction

    function void fail(string text);
      if (current.error == "") current.error = text;
    endfunction

    function bit [31:0] operand(int source);
      int slot;
      if (source < 32) return regs[source];
      if (source < 48) return consts[source - 32];
      if (source == SRC_DESC_LO) return desc[31:0];
      if (source == SRC_DESC_HI) return desc[63:32];
      if (source < 58) begin
        slot = (source - 50) / 4;
        if (!visible_ok[slot]) fail($sformatf("reads result slot %0d with no result defined", slot));
        return visible[slot][32 * ((source - 50) % 4) +: 32];
      end
      if (source == SRC_IDENT) begin
        current.uses_ident = 1;
        return {26'd0, thread_ident};
      end
      return '0;
    endfunction

    function bit [31:0] extract_bits(bit [8:0] offset);
      bit [543:0] padded;
      padded = {32'd0, window};
      return padded[offset +: 32];
    endfunction

    function void compute(int op, bit [4:0] dst, int source_a, int source_b);
      bit [31:0] a;
      bit [31:0] b;
      if (op == OP_NOP || op > OP_CTST) return;
      a = operand(source_a);
      b = operand(source_b);
      case (op)
        OP_ADD: next_regs[dst] = a + b;
        OP_SUB: next_regs[dst] = a - b;
        OP_AND: next_regs[dst] = a & b;
        OP_OR: next_regs[dst] = a | b;
        OP_XOR: next_regs[dst] = a ^ b;
        OP_SHL: next_regs[dst] = a << b[4:0];
        OP_SHR: next_regs[dst] = a >> b[4:0];
        OP_CEQ: next_flags[dst[3:0]] = (a == b);
        OP_CNE: next_flags[dst[3:0]] = (a != b);
        OP_CLT: next_flags[dst[3:0]] = (a < b);
        OP_CGE: next_flags[dst[3:0]] = (a >= b);
        OP_CTST: next_flags[dst[3:0]] = ((a & b) != 0);
        default: ;
      endcase
    endfunction

    function void issue(bit slot);
      bit [151:0] key;
      if (outstanding[slot]) fail($sformatf("lookup to slot %0d with one outstanding", slot));
      key = {regs[28][23:0], regs[27], regs[26], regs[25], regs[24]};
      current.keys.push_back(key);
      current.key_slots.push_back(slot);
      current.key_phases.push_back(parks);
      current.issued.push_back(1'b0);
      pending[slot] = lookup_data(key, lookup_seed);
      outstanding[slot] = 1;
    endfunction

    function void park();
      parks++;
      for (int s = 0; s < 2; s++) begin
        if (outstanding[s]) begin
          visible[s] = pending[s];
          visible_ok[s] = 1;
          outstanding[s] = 0;
        end
      end
    endfunction

    function void run(ppe_packet packet, bit [5:0] ident);
      bundle_t b;
      bit [9:0] pc;
      bit [31:0] value;
      bit [1:0] choice;
      bit hashed;
      bit finished;

      current = packet;
      thread_ident = ident;
      packet.keys.delete();
      packet.key_slots.delete();
      packet.key_phases.delete();
      packet.issued.delete();
      parks = 0;
      packet.error = "";
      packet.uses_ident = 0;
      foreach (regs[i]) regs[i] = '0;
      flags = '0;
      window = packet.window_in;
      desc = packet.desc_in;
      visible_ok[0] = 0;
      visible_ok[1] = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      pc = dispatch[desc[3:0]];
      finished = 0;

      for (int n = 0; !finished; n++) begin
        if (n >= max_bundles) begin
          fail("program does not reach DONE");
          return;
        end
        b = code[pc];
        next_regs = regs;
        next_flags = flags;

        // lowest priority first, so later slots overwrite
        if (b.ext0_en) next_regs[b.ext0_dst] = extract_bits(b.ext0_offset);
        if (b.ext1_en) next_regs[b.ext1_dst] = extract_bits(b.ext1_offset);

        hashed = hash_rev && b.alu0_op == OP_HASH;
        if (hashed) begin
          next_regs[b.alu0_dst] = crc32(hash_seed, {operand(b.alu0_a), operand(b.alu0_b),
                                                    operand(b.alu1_a), operand(b.alu1_b)});
        end else begin
          compute(b.alu0_op, b.alu0_dst, b.alu0_a, b.alu0_b);
          compute(b.alu1_op, b.alu1_dst, b.alu1_a, b.alu1_b);
        end

        // rewrite reads and writes the state from before the bundle
        if (b.rw_mask != 0 && b.rw_word < 18) begin
          value = operand(b.rw_src);
          for (int j = 0; j < 4; j++) begin
            if (b.rw_mask[j]) begin
              if (b.rw_word < 16) window[32 * b.rw_word + 8 * j +: 8] = value[8 * j +: 8];
              else desc[32 * (b.rw_word - 16) + 8 * j +: 8] = value[8 * j +: 8];
            end
          end
        end

        case (b.br_op)
          BR_SEL: begin
            choice = {next_flags[b.flag_hi], next_flags[b.flag_lo]};
            case (choice)
              2'd0: pc = pc + 10'd1;
              2'd1: pc = b.target1;
              2'd2: pc = b.target2;
              default: pc = b.target3;
            endcase
          end
          BR_JUMP: pc = b.target1;
          BR_LKUP: begin
            issue(b.target1[0]);
            pc = pc + 10'd1;
          end
          BR_LKWAIT: begin
            issue(b.target1[0]);
            park();
            pc = pc + 10'd1;
          end
          BR_WAIT: begin
            park();
            pc = pc + 10'd1;
          end
          BR_DONE: begin
            packet.final_phase = parks;
            finished = 1;
          end
          default: pc = pc + 10'd1;
        endcase

        regs = next_regs;
        flags = next_flags;
        packet.bundles = n + 1;
      end

      packet.window_out = window;
      packet.desc_out = desc;
    endfunction
  endclass

endpackage
