package ppe_programs_pkg;
  import ppe_tb_pkg::*;

  typedef bundle_t program_t[$];
  typedef int source_list_t[$];

  // header layout used by the programs: ethernet at byte 0, ipv4 at byte 14
  localparam int OFF_ETHERTYPE = 96;
  localparam int OFF_FRAG_TTL = 160;
  localparam int OFF_CHECKSUM = 192;
  localparam int OFF_SRC_IP = 208;
  localparam int OFF_DST_IP = 240;
  localparam int OFF_PORTS = 272;
  localparam int OFF_SEQUENCE = 480;

  // constants of the forwarding programs
  function automatic bit [31:0] forwarding_const(int k);
    case (k)
      0: return 32'h0000_FFFF;
      1: return 32'h0000_0008;
      2: return 32'h0000_00FF;
      3: return 32'h0002_0000;
      4: return 32'h0000_0001;
      5: return 32'h00FF_0000;
      6: return 32'h0001_0000;
      7: return 32'hFFFF_0000;
      8: return 32'h0000_00F0;
      9: return 32'h5A5A_0F0F;
      10: return 32'h0000_0A11;
      11: return 32'h0000_003F;
      12: return 32'hDEAD_0000;
      13: return 32'h0000_0100;
      14: return 32'h0C0C_0000;
      default: return 32'h0000_0B22;
    endcase
  endfunction

  // Forwarding program, segments of 7, 7 and 6 bundles. Every branch on the
  // forwarding path takes target 0, and every register is read at least two
  // bundles after it is written. Bundle 20 is the exception path.
  function automatic program_t workload_program(int base);
    program_t p;
    bundle_t b;
    int exception;
    exception = base + 20;

    // segment 1: parse, route lookup
    b = '0;
    b = extract(b, 0, 1, OFF_ETHERTYPE);
    b = extract(b, 1, 2, OFF_DST_IP);
    b = alu(b, 0, OP_OR, 28, c(10), SRC_ZERO);
    b = alu(b, 1, OP_ADD, 27, SRC_DESC_HI, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 3, OFF_FRAG_TTL);
    b = extract(b, 1, 4, OFF_SRC_IP);
    b = alu(b, 0, OP_AND, 25, SRC_DESC_LO, c(8));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 5, 1, c(0));
    b = alu(b, 1, OP_ADD, 24, 2, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 6, 3, c(5));
    b = alu(b, 1, OP_XOR, 26, 4, c(9));
    b = extract(b, 0, 8, OFF_CHECKSUM);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CNE, 0, 5, c(1));
    b = alu(b, 1, OP_SUB, 7, 3, c(6));
    b = extract(b, 1, 9, OFF_PORTS);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CLT, 1, 6, c(3));
    b = sel(b, 1, 0, exception, exception, exception);
    p.push_back(b);
    b = '0;
    b = lkwait(b, 0);
    p.push_back(b);

    // segment 2: next hop, ttl and checksum, next-hop lookup
    b = '0;
    b = alu(b, 0, OP_ADD, 10, res(0, 0), SRC_ZERO);
    b = alu(b, 1, OP_AND, 11, res(0, 1), c(11));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CEQ, 2, res(0, 2), c(12));
    b = alu(b, 1, OP_ADD, 12, 8, c(13));
    b = sel(b, 2, 2, exception, exception, exception);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 24, 10, SRC_ZERO);
    b = alu(b, 1, OP_XOR, 25, 11, c(14));
    b = rewrite(b, 4'b0100, 5, 7);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 26, res(0, 3), c(0));
    b = rewrite(b, 4'b0011, 6, 12);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 27, SRC_ZERO, SRC_ZERO);
    b = alu(b, 1, OP_OR, 28, c(15), SRC_ZERO);
    b = rewrite(b, 4'b1111, 17, 11);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_SHL, 13, 11, c(4));
    b = extract(b, 0, 14, 0);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b0010, 16, 11);
    b = lkwait(b, 1);
    p.push_back(b);

    // segment 3: mac rewrite, done
    b = '0;
    b = alu(b, 0, OP_XOR, 15, 13, res(1, 1));
    b = rewrite(b, 4'b1111, 0, res(1, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b0011, 1, res(1, 1));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1100, 1, res(1, 2));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 2, res(1, 3));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1100, 16, 15);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 15, 10);
    b = done(b);
    p.push_back(b);

    // exception path
    b = '0;
    b = rewrite(b, 4'b0001, 16, c(8));
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // the same work split 12, 5 and 3 bundles
  function automatic program_t uneven_program(int base);
    program_t p;
    bundle_t b;
    int exception;
    exception = base + 20;

    // segment 1
    b = '0;
    b = extract(b, 0, 1, OFF_ETHERTYPE);
    b = extract(b, 1, 2, OFF_DST_IP);
    b = alu(b, 0, OP_OR, 28, c(10), SRC_ZERO);
    b = alu(b, 1, OP_ADD, 27, SRC_DESC_HI, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 3, OFF_FRAG_TTL);
    b = extract(b, 1, 4, OFF_SRC_IP);
    b = alu(b, 0, OP_AND, 25, SRC_DESC_LO, c(8));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 5, 1, c(0));
    b = alu(b, 1, OP_ADD, 24, 2, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 6, 3, c(5));
    b = alu(b, 1, OP_XOR, 26, 4, c(9));
    b = extract(b, 0, 8, OFF_CHECKSUM);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CNE, 0, 5, c(1));
    b = alu(b, 1, OP_SUB, 7, 3, c(6));
    b = extract(b, 1, 9, OFF_PORTS);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CLT, 1, 6, c(3));
    b = sel(b, 1, 0, exception, exception, exception);
    p.push_back(b);
    b = '0;
    b = alu(b, 1, OP_ADD, 12, 8, c(13));
    b = rewrite(b, 4'b0100, 5, 7);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 14, 0);
    b = alu(b, 0, OP_XOR, 16, 9, c(9));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b0011, 6, 12);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 9, 16);
    b = alu(b, 0, OP_SHR, 17, 14, c(4));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_OR, 18, 17, c(2));
    p.push_back(b);
    b = '0;
    b = lkwait(b, 0);
    p.push_back(b);

    // segment 2
    b = '0;
    b = alu(b, 0, OP_ADD, 10, res(0, 0), SRC_ZERO);
    b = alu(b, 1, OP_AND, 11, res(0, 1), c(11));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CEQ, 2, res(0, 2), c(12));
    b = alu(b, 1, OP_AND, 26, res(0, 3), c(0));
    b = sel(b, 2, 2, exception, exception, exception);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 24, 10, SRC_ZERO);
    b = alu(b, 1, OP_XOR, 25, 11, c(14));
    b = rewrite(b, 4'b1111, 17, 11);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 27, SRC_ZERO, SRC_ZERO);
    b = alu(b, 1, OP_OR, 28, c(15), SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 15, 10);
    b = lkwait(b, 1);
    p.push_back(b);

    // segment 3
    b = '0;
    b = rewrite(b, 4'b1111, 0, res(1, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b0011, 1, res(1, 1));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 2, res(1, 3));
    b = done(b);
    p.push_back(b);

    // exception path
    b = '0;
    b = rewrite(b, 4'b0001, 16, c(8));
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // A short program, used where headers must pile up at the egress
  function automatic program_t short_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 1, 8);
    b = extract(b, 1, 2, 301);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 3, SRC_DESC_LO, c(9));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 4, 1, 2);
    b = rewrite(b, 4'b1010, 16, 3);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 11, 4);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // The thread identity goes into the key and the header, so the bench can
  // tie each header to the tag of its request.
  function automatic program_t ident_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = alu(b, 0, OP_OR, 25, SRC_IDENT, SRC_ZERO);
    b = alu(b, 1, OP_SHL, 26, SRC_IDENT, c(4));
    p.push_back(b);
    b = '0;
    b = lkup(b, 1);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 1, SRC_IDENT, c(9));
    b = rewrite(b, 4'b1111, 14, SRC_IDENT);
    p.push_back(b);
    b = '0;
    b = wait_all(b);
    b = rewrite(b, 4'b0110, 13, 1);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 2, res(1, 2), SRC_IDENT);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 12, 2);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // random extract, compare/alu and rewrite work, no branch
  function automatic bundle_t random_work(input random_stream rng, input source_list_t sources);
    bundle_t b;
    b = '0;
    if (rng.chance(60)) begin
      b = extract(b, 0, rng.range(0, 31), rng.range(0, 511));
    end
    if (rng.chance(50)) begin
      b = extract(b, 1, rng.range(0, 31), rng.chance(30) ? rng.range(481, 511) : rng.range(0, 511));
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (rng.chance(75)) begin
        b = alu(b, slot, rng.range(0, 15), rng.range(0, 31),
                sources[rng.range(0, sources.size() - 1)],
                sources[rng.range(0, sources.size() - 1)]);
      end
    end
    if (rng.chance(45)) begin
      b = rewrite(b, 4'(rng.range(1, 15)), rng.chance(20) ? rng.range(16, 31) : rng.range(0, 15),
                  sources[rng.range(0, sources.size() - 1)]);
    end
    return b;
  endfunction

  // registers, constants, descriptor, zero, and the result slots defined so far
  function automatic source_list_t source_pool(input bit defined0, input bit defined1);
    source_list_t sources;
    for (int k = 0; k < 50; k++) sources.push_back(k);
    for (int w = 0; w < 4; w++) begin
      if (defined0) sources.push_back(res(0, w));
      if (defined1) sources.push_back(res(1, w));
    end
    for (int k = 59; k < 64; k++) sources.push_back(k);
    return sources;
  endfunction

  // Random program in phases. Each phase may issue LKUP at a bundle that no
  // branch skips, and ends at a park (LKWAIT or WAIT) or at DONE. Branches only
  // go forward inside their phase, so every path reaches the end, and a result
  // slot is read only in phases after the park that defined it.
  function automatic program_t random_program(input random_stream rng, input int base, input int max_length);
    program_t p;
    bundle_t b;
    int phases;
    int length;
    int start;
    int lookup_at;
    int lookup_slot;
    int end_at;
    int target;
    bit defined[2];
    bit issued[2];
    int sources[$];

    phases = rng.range(1, 3);
    defined[0] = 0;
    defined[1] = 0;
    for (int phase = 0; phase < phases; phase++) begin
      length = rng.range(2, max_length);
      start = p.size();
      end_at = start + length - 1;
      lookup_at = -1;
      lookup_slot = 0;
      issued[0] = 0;
      issued[1] = 0;
      if (rng.chance(60) && length > 2) begin
        lookup_at = start + rng.range(0, length - 2);
        lookup_slot = rng.range(0, 1);
      end
      sources = source_pool(defined[0], defined[1]);

      for (int i = start; i <= end_at; i++) begin
        b = random_work(rng, sources);
        if (i == end_at) begin
          if (phase == phases - 1) begin
            if (lookup_at >= 0) begin
              // a lookup must be answered before DONE
              p.push_back(b);
              b = '0;
              b = wait_all(b);
              p.push_back(b);
              b = '0;
            end
            b = done(b);
          end else if (rng.chance((lookup_at >= 0) ? 50 : 15)) begin
            b = wait_all(b);
          end else begin
            target = (lookup_at >= 0) ? 1 - lookup_slot : rng.range(0, 1);
            b = lkwait(b, target);
            issued[target] = 1;
          end
        end else if (i == lookup_at) begin
          b = lkup(b, lookup_slot);
        end else begin
          // forward targets stay inside the phase and never skip the LKUP
          target = (i < lookup_at) ? lookup_at : end_at;
          case (rng.range(0, 9))
            0, 1, 2: b = sel(b, rng.range(0, 15), rng.range(0, 15), base + rng.range(i + 1, target),
                             base + rng.range(i + 1, target), base + rng.range(i + 1, target));
            3: b = jump(b, base + rng.range(i + 1, target));
            4: b.br_op = BR_RESERVED;
            default: b.br_op = BR_NEXT;
          endcase
        end
        p.push_back(b);
      end
      if (lookup_at >= 0) issued[lookup_slot] = 1;
      for (int s = 0; s < 2; s++) if (issued[s]) defined[s] = 1;
    end
    return p;
  endfunction

  // Straight random code in segments of the given lengths, each ending at
  // LKWAIT (slots taken in turn) and the last at DONE.
  function automatic program_t segmented_program(input random_stream rng, input int lengths[$]);
    program_t p;
    bundle_t b;
    int sources[$];
    bit defined[2];
    defined[0] = 0;
    defined[1] = 0;
    foreach (lengths[segment]) begin
      sources = source_pool(defined[0], defined[1]);
      for (int i = 0; i < lengths[segment]; i++) begin
        b = random_work(rng, sources);
        if (i == lengths[segment] - 1) begin
          if (segment == lengths.size() - 1) begin
            b = done(b);
          end else begin
            b = lkwait(b, segment % 2);
            defined[segment % 2] = 1;
          end
        end
        p.push_back(b);
      end
    end
    return p;
  endfunction

  // Every bundle sits in bank 0 and jumps to the next one, so both engines
  // fetch from bank 0 whenever they run it. The park resumes in bank 1, which
  // jumps straight back to bank 0.
  function automatic program_t bank0_program(int base);
    program_t p;
    bundle_t b;
    for (int i = 0; i < 44; i++) p.push_back('0);
    for (int k = 0; k < 6; k++) begin
      b = '0;
      b = extract(b, 0, k + 1, 37 * k + 3);
      b = alu(b, 0, OP_ADD, 10 + k, k, c(k));
      if (k == 1) b = alu(b, 1, OP_ADD, 24, 1, c(9));
      b = jump(b, base + 4 * (k + 1));
      p[4 * k] = b;
    end
    b = '0;
    b = lkwait(b, 0);
    p[24] = b;
    b = '0;
    b = alu(b, 0, OP_XOR, 20, 10, 11);
    b = jump(b, base + 28);
    p[25] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 3, res(0, 0));
    b = alu(b, 0, OP_ADD, 21, 20, res(0, 1));
    b = jump(b, base + 32);
    p[28] = b;
    b = '0;
    b = alu(b, 0, OP_SUB, 22, 12, 13);
    b = jump(b, base + 36);
    p[32] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 4, 20);
    b = jump(b, base + 40);
    p[36] = b;
    b = '0;
    b = rewrite(b, 4'b0110, 5, 21);
    b = alu(b, 0, OP_OR, 23, 22, 15);
    b = jump(b, base + 43);
    p[40] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 6, 22);
    b = done(b);
    p[43] = b;
    return p;
  endfunction

  // Parks on a lookup to slot park_slot in its third bundle and resumes at
  // the fourth, then runs length bundles of straight code that read no
  // register, issues a lookup to the other slot and ends. Loaded one bundle
  // past a multiple of 4, it resumes in bank 0 and takes the banks in turn.
  function automatic program_t contend_program(int length, bit park_slot);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = lkwait(b, park_slot);
    p.push_back(b);
    for (int i = 0; i < length; i++) begin
      b = '0;
      b = alu(b, 0, OP_ADD, 1 + i % 20, c(0), c(1));
      p.push_back(b);
    end
    b = '0;
    b = lkup(b, !park_slot);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 2, res(park_slot, 1));
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // a one-bundle loop, each pass fetches the same bank
  function automatic program_t loop_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 21, 3);
    b = alu(b, 0, OP_ADD, 20, SRC_ZERO, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 22, 21, c(5));
    p.push_back(b);
    b = '0;
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 20, 20, c(4));
    b = alu(b, 1, OP_CLT, 3, 20, 22);
    b = sel(b, 3, 3, base + 3, base + 3, base + 3);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 9, 20);
    b = alu(b, 0, OP_XOR, 23, 22, c(7));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 10, 23);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Fetches from banks 0 and 1 only: SEL, LKUP and parks sit in bank 0, and
  // every bank 1 bundle jumps or ends. Constants 0 to 11 only.
  function automatic program_t bank01_program(int base);
    program_t p;
    bundle_t b;
    for (int i = 0; i < 30; i++) p.push_back('0);
    b = '0;
    b = extract(b, 0, 1, 100);
    b = extract(b, 1, 2, 333);
    b = alu(b, 0, OP_OR, 26, c(5), SRC_ZERO);
    b = alu(b, 1, OP_AND, 27, SRC_DESC_LO, c(6));
    p[0] = b;
    b = '0;
    b = extract(b, 0, 3, 417);
    b = alu(b, 0, OP_ADD, 28, c(7), SRC_ZERO);
    b = jump(b, base + 4);
    p[1] = b;
    b = '0;
    b = alu(b, 0, OP_ADD, 24, 1, c(1));
    b = alu(b, 1, OP_XOR, 25, 2, c(2));
    p[4] = b;
    b = '0;
    b = alu(b, 0, OP_CLT, 1, 3, c(8));
    b = jump(b, base + 8);
    p[5] = b;
    b = '0;
    b = lkwait(b, 0);
    p[8] = b;
    b = '0;
    b = alu(b, 0, OP_XOR, 4, res(0, 0), 3);
    b = rewrite(b, 4'b1111, 7, res(0, 1));
    b = jump(b, base + 12);
    p[9] = b;
    b = '0;
    b = alu(b, 0, OP_SHR, 5, 4, c(4));
    b = alu(b, 1, OP_CTST, 3, res(0, 2), c(3));
    b = sel(b, 3, 1, base + 16, base + 17, base + 20);
    p[12] = b;
    b = '0;
    b = rewrite(b, 4'b0110, 8, 4);
    b = jump(b, base + 16);
    p[13] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 9, 5);
    b = alu(b, 0, OP_ADD, 6, 5, c(9));
    p[16] = b;
    b = '0;
    b = rewrite(b, 4'b1001, 10, res(0, 3));
    b = jump(b, base + 20);
    p[17] = b;
    b = '0;
    b = alu(b, 0, OP_ADD, 24, 4, SRC_ZERO);
    b = lkup(b, 1);
    p[20] = b;
    b = '0;
    b = alu(b, 1, OP_XOR, 7, SRC_DESC_HI, c(10));
    b = jump(b, base + 24);
    p[21] = b;
    b = '0;
    b = wait_all(b);
    p[24] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 11, res(1, 0));
    b = jump(b, base + 28);
    p[25] = b;
    b = '0;
    b = rewrite(b, 4'b1111, 17, 7);
    b = alu(b, 0, OP_ADD, 8, res(1, 1), 6);
    p[28] = b;
    p[29] = bank01_last(0);
    return p;
  endfunction

  // the last bundle of bank01_program, in two versions for the code swap
  function automatic bundle_t bank01_last(int version);
    bundle_t b;
    b = '0;
    b = rewrite(b, 4'b1111, 12, (version == 0) ? 8 : c(11));
    b = done(b);
    return b;
  endfunction

  // both result slots outstanding at once
  function automatic program_t dual_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = extract(b, 1, 25, 13);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 26, SRC_DESC_LO, c(1));
    p.push_back(b);
    b = '0;
    b = lkup(b, 0);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 24, 24, c(9));
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = lkwait(b, 1);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, res(0, 0));
    b = alu(b, 0, OP_ADD, 1, res(1, 1), res(0, 1));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 4, res(1, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, 1);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Dependent bundles at distances 1, 2 and 3: registers, flags, window and
  // descriptor, and a lookup key written just before the lookup.
  function automatic program_t dependency_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 1, 5);
    b = extract(b, 1, 2, 77);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 3, 1, 2);
    b = alu(b, 1, OP_XOR, 4, 1, c(0));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_SUB, 5, 3, 1);
    b = alu(b, 1, OP_SHL, 6, 4, c(1));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 7, 3, 5);
    b = alu(b, 1, OP_OR, 8, 2, 6);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 9, 3, 7);
    b = alu(b, 1, OP_CNE, 5, 7, 8);
    b = rewrite(b, 4'b1111, 1, 8);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 10, 35);
    b = rewrite(b, 4'b0101, 2, 9);
    p.push_back(b);
    b = '0;
    b = extract(b, 1, 11, 73);
    b = alu(b, 0, OP_ADD, 12, 10, 9);
    b = sel(b, 5, 5, base + 7, base + 7, base + 7);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CEQ, 0, 12, 12);
    b = alu(b, 1, OP_CGE, 1, 11, 10);
    b = sel(b, 0, 1, base + 8, base + 9, base + 10);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 0, c(2));
    b = done(b);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, 11);
    b = sel(b, 5, 1, base + 11, base + 11, base + 11);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, 12);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CLT, 2, 12, c(3));
    b = rewrite(b, 4'b0110, 16, 12);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 13, SRC_DESC_LO, c(4));
    b = sel(b, 2, 2, base + 14, base + 14, base + 14);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1000, 4, 13);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 14, SRC_DESC_LO, 13);
    b = rewrite(b, 4'b1111, 17, 13);
    b = sel(b, 2, 5, base + 15, base + 15, base + 15);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 15, SRC_DESC_HI, 14);
    b = alu(b, 1, OP_SUB, 24, 14, 13);
    p.push_back(b);
    b = '0;
    b = lkwait(b, 0);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, res(0, 0));
    b = alu(b, 0, OP_ADD, 16, res(0, 1), 15);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 6, 16);
    b = alu(b, 0, OP_SHR, 17, 16, c(5));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 7, 17);
    b = extract(b, 0, 18, 224);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 8, 18);
    b = alu(b, 0, OP_ADD, 25, 17, 18);
    p.push_back(b);
    b = '0;
    b = lkwait(b, 1);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 9, res(1, 2));
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // slot priority, same-bundle reads, reserved codes and unwritten words
  function automatic program_t priority_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 1, 0);
    b = extract(b, 1, 1, 100);
    b = alu(b, 0, OP_ADD, 2, c(0), SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 3, 7);
    b = alu(b, 0, OP_OR, 3, c(1), SRC_ZERO);
    b = alu(b, 1, OP_SHL, 4, c(2), c(12));
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 5, 1);
    b = extract(b, 1, 5, 2);
    b = alu(b, 0, OP_ADD, 5, c(3), SRC_ZERO);
    b = alu(b, 1, OP_ADD, 5, c(4), SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_CEQ, 7, SRC_ZERO, SRC_ZERO);
    b = alu(b, 1, OP_CNE, 7, SRC_ZERO, SRC_ZERO);
    b = sel(b, 7, 7, base + 12, base + 12, base + 12);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 6, 1, 3);
    b = alu(b, 1, OP_XOR, 7, 5, 2);
    b = extract(b, 0, 1, 200);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 0, 6);
    b = extract(b, 0, 8, 0);
    b = alu(b, 0, OP_SHR, 9, c(13), c(12));
    b = alu(b, 1, OP_CLT, 8, c(13), c(4));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 1, 8);
    b = alu(b, 0, OP_CGE, 9, c(13), c(4));
    b = alu(b, 1, OP_CTST, 10, c(13), c(14));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 20, c(5));
    b = sel(b, 8, 9, base + 9, base + 12, base + 9);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 0, c(15));
    b = done(b);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, 13, 10, c(6), c(7));
    b = alu(b, 1, 14, 11, c(8), c(9));
    b = rewrite(b, 4'b1111, 13, 9);
    b.br_op = BR_RESERVED;
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_HASH, 12, c(6), c(7));
    b = alu(b, 1, OP_ADD, 13, c(8), c(9));
    b = sel(b, 10, 10, base + 11, base + 11, base + 11);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 2, 10);
    b = alu(b, 0, OP_OR, 14, 11, 12);
    b = alu(b, 1, OP_ADD, 15, 13, SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, 14);
    b = alu(b, 0, OP_XOR, 16, 4, 7);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 4, 15);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, 16);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Result slots: both outstanding at once, read right after dispatch, a
  // second lookup to slot 0 whose old result is read before the next park,
  // and WAIT with nothing outstanding.
  function automatic program_t result_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = extract(b, 1, 25, 13);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 26, c(1), SRC_ZERO);
    p.push_back(b);
    b = '0;
    b = lkup(b, 0);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 24, 24, c(2));
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = lkwait(b, 1);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 0, res(0, 0));
    b = alu(b, 0, OP_ADD, 1, res(1, 3), res(0, 3));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 1, res(1, 0));
    b = alu(b, 0, OP_ADD, 24, 24, c(3));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 2, 1);
    p.push_back(b);
    b = '0;
    b = lkup(b, 0);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, res(0, 1));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 2, res(0, 2), c(4));
    p.push_back(b);
    b = '0;
    b = wait_all(b);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 4, res(0, 1));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, 2);
    p.push_back(b);
    b = '0;
    b = wait_all(b);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 6, res(1, 1));
    b = alu(b, 0, OP_CEQ, 0, res(0, 0), res(0, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 17, res(0, 2));
    b = lkwait(b, 1);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 7, res(1, 2));
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // A loop backwards, entered at bundle 1019 so that target 0 wraps from 1023
  // to 0. Placed from 1019 up, then from 0.
  function automatic program_t wrap_program();
    program_t p;
    bundle_t b;
    b = '0;
    b = alu(b, 0, OP_ADD, 20, SRC_ZERO, SRC_ZERO);
    b = extract(b, 0, 21, 3);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_AND, 22, 21, c(5));
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = alu(b, 0, OP_ADD, 20, 20, c(4));
    b = alu(b, 1, OP_CLT, 3, 20, 22);
    b = sel(b, 3, 3, 1022, 1022, 1022);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 9, 20);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 10, 22);
    b = jump(b, 2);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 11, c(0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 12, 21);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Parks on its first bundle with nothing written, then folds all 32
  // registers into r0, which must still be zero. The second park writes a
  // register, extracts and rewrites in its own bundle, and the bundles after
  // the reload read all three.
  function automatic program_t park_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = lkwait(b, 0);
    p.push_back(b);
    for (int step = 1; step <= 16; step = step * 2) begin
      for (int k = 0; k < 32; k += 4 * step) begin
        b = '0;
        b = alu(b, 0, OP_OR, k, k, k + step);
        if (k + 2 * step < 32) b = alu(b, 1, OP_OR, k + 2 * step, k + 2 * step, k + 3 * step < 32 ? k + 3 * step : k + 2 * step);
        p.push_back(b);
      end
    end
    b = '0;
    b = rewrite(b, 4'b1111, 0, 0);
    b = alu(b, 0, OP_XOR, 9, res(0, 1), c(2));
    p.push_back(b);
    b = '0;
    b = lkwait(b, 1);
    b = alu(b, 0, OP_ADD, 5, c(1), 9);
    b = extract(b, 0, 6, 100);
    b = rewrite(b, 4'b1111, 3, c(3));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 4, 5);
    b = extract(b, 0, 7, 96);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, 6);
    b = alu(b, 0, OP_XOR, 8, 7, res(1, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 6, 8);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // LKUP and DONE with the lookup still outstanding
  function automatic program_t lookup_done_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = extract(b, 1, 25, 40);
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = lkup(b, 0);
    b = rewrite(b, 4'b1111, 2, 24);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 3, 25);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Straight code for the latency checks: one variant adds a single cost at
  // bundle 5 or 6 and no bundle reads a register in the first five
  function automatic program_t timing_program(int base, int length, int variant);
    program_t p;
    bundle_t b;
    for (int i = 0; i < length; i++) begin
      b = '0;
      b = alu(b, 0, OP_ADD, 1 + i % 20, c(0), c(1));
      p.push_back(b);
    end
    case (variant)
      1: p[5] = jump(p[5], base + 6);
      2: begin
        p[5] = alu(p[5], 1, OP_CEQ, 1, c(0), c(0));
        p[5] = sel(p[5], 0, 1, base + 6, base + 6, base + 6);
      end
      3: begin
        p[5] = alu(p[5], 1, OP_CNE, 1, c(0), c(0));
        p[5] = sel(p[5], 0, 1, base + 9, base + 9, base + 9);
      end
      4: p[6] = alu(p[6], 1, OP_ADD, 22, 6, c(2));
      5: p[7] = alu(p[7], 1, OP_ADD, 22, 6, c(2));
      6: begin
        p[5] = rewrite(p[5], 4'b0001, 16, c(3));
        p[6] = alu(p[6], 1, OP_ADD, 22, SRC_DESC_LO, c(0));
      end
      7: begin
        p[5] = alu(p[5], 1, OP_ADD, 24, c(0), c(1));
        p[6] = lkup(p[6], 0);
      end
      8: begin
        p[3] = alu(p[3], 1, OP_ADD, 24, c(0), c(1));
        p[6] = lkup(p[6], 0);
      end
      9, 10, 11: begin
        p[3] = lkup(p[3], 1);
        p[4] = lkwait(p[4], 0);
        if (variant == 9) p[5] = alu(p[5], 1, OP_ADD, 22, res(0, 0), c(0));
        if (variant == 10) p[5] = alu(p[5], 1, OP_ADD, 22, res(1, 0), c(0));
      end
      default: ;
    endcase
    p[length - 1] = done(p[length - 1]);
    return p;
  endfunction

  // Every bundle extracts into a register of words 2 and 3 and parks on WAIT,
  // so threads switch every bundle and start before their last words land.
  function automatic program_t switch_program(int base);
    program_t p;
    bundle_t b;
    for (int i = 0; i < 12; i++) begin
      b = '0;
      b = extract(b, i % 2, (i < 8) ? 24 + i : 8 + i, 37 * i + 5);
      b = wait_all(b);
      p.push_back(b);
    end
    for (int i = 0; i < 12; i++) begin
      b = '0;
      b = rewrite(b, 4'b1111, i, (i < 8) ? 24 + i : 8 + i);
      if (i == 11) b = done(b);
      p.push_back(b);
    end
    return p;
  endfunction

  // Every bundle rewrites a window word from a constant and parks on WAIT.
  // No other slot reads the window or a register, so the beat of the word
  // alone holds the bundle in D while it reloads after the switch.
  function automatic program_t beat_rewrite_program();
    program_t p;
    bundle_t b;
    int words[12] = '{15, 3, 8, 12, 0, 9, 7, 13, 4, 10, 1, 14};
    bit [3:0] masks[4] = '{4'b1111, 4'b0110, 4'b1111, 4'b1001};
    for (int i = 0; i < 12; i++) begin
      b = '0;
      b = rewrite(b, masks[i % 4], words[i], c(i % 10));
      b = (i == 11) ? done(b) : wait_all(b);
      p.push_back(b);
    end
    return p;
  endfunction

  // Registers in all four context words, r24 to r31 last, then a segment of
  // two bundles whose first writes r24 without reading word 3. A thread that
  // resumes after another thread's short segment finds word 3 still loading.
  function automatic program_t late_word_program(int base);
    program_t p;
    bundle_t b;

    // segment 1: every word written
    b = '0;
    b = extract(b, 0, 1, OFF_SEQUENCE);
    b = extract(b, 1, 9, 13);
    b = alu(b, 0, OP_XOR, 17, SRC_DESC_LO, c(9));
    b = alu(b, 1, OP_ADD, 25, SRC_DESC_HI, c(1));
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 26, 100);
    b = extract(b, 1, 27, 230);
    b = alu(b, 0, OP_ADD, 28, 1, c(2));
    b = alu(b, 1, OP_XOR, 29, 9, c(3));
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 30, 333);
    b = alu(b, 0, OP_SUB, 31, 17, c(4));
    b = alu(b, 1, OP_OR, 24, 25, c(5));
    b = lkwait(b, 0);
    p.push_back(b);

    // segment 2: r24 written first, then read with the saved r25 and r26
    b = '0;
    b = alu(b, 0, OP_ADD, 24, 1, c(6));
    b = extract(b, 0, 3, 40);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 2, 24, 25);
    b = alu(b, 1, OP_ADD, 10, 26, 24);
    b = rewrite(b, 4'b1111, 0, 24);
    b = lkwait(b, 1);
    p.push_back(b);

    // segment 3: r24 written by an extract first, then all of word 3 read
    b = '0;
    b = extract(b, 0, 24, 200);
    b = alu(b, 0, OP_XOR, 4, res(0, 0), 3);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 5, 24, 27);
    b = alu(b, 1, OP_ADD, 11, 28, 29);
    b = rewrite(b, 4'b1111, 1, 30);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_SUB, 6, 31, 25);
    b = alu(b, 1, OP_OR, 12, 26, res(1, 2));
    b = rewrite(b, 4'b1111, 2, 24);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 7, 5, 11);
    b = rewrite(b, 4'b1111, 3, 2);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 8, 6, 12);
    b = rewrite(b, 4'b1111, 4, 10);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 5, 7);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 6, 8);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 7, 4);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Only r8 to r15 are written before the park, so context word 1 is the one
  // word that has to be loaded when the thread comes back.
  function automatic program_t word1_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 9, OFF_SEQUENCE);
    b = extract(b, 1, 10, 77);
    b = alu(b, 0, OP_XOR, 12, SRC_DESC_LO, c(9));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 15, 9, c(1));
    b = wait_all(b);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 8, 9);
    b = alu(b, 0, OP_XOR, 13, 12, 15);
    b = alu(b, 1, OP_OR, 11, 0, 23);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 9, 13);
    b = alu(b, 0, OP_ADD, 14, 10, 11);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 10, 14);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // Bundle i of a program written with bundle numbers as targets goes to
  // base + spread * i. With a spread above 1 every bundle lies in the bank of
  // the first and jumps to the next, and a bundle that goes on at target 0
  // finds a jump to the next one there.
  function automatic program_t spread_out(program_t logical, int base, int spread);
    program_t p;
    bundle_t b;
    int at;
    for (int i = 0; i < spread * (logical.size() - 1) + 2; i++) p.push_back('0);
    foreach (logical[i]) begin
      b = logical[i];
      at = spread * i;
      case (b.br_op)
        BR_JUMP: b.target1 = 10'(base + spread * int'(b.target1));
        BR_SEL: begin
          b.target1 = 10'(base + spread * int'(b.target1));
          b.target2 = 10'(base + spread * int'(b.target2));
          b.target3 = 10'(base + spread * int'(b.target3));
        end
        BR_NEXT: if (spread > 1 && i + 1 < logical.size()) b = jump(b, base + spread * (i + 1));
        default: ;
      endcase
      if (spread > 1 && b.br_op inside {BR_SEL, BR_LKUP, BR_LKWAIT, BR_WAIT}) p[at + 1] = jump('0, base + spread * (i + 1));
      p[at] = b;
    end
    return p;
  endfunction

  // Dependent bundles at distance 1 through registers, descriptor, window and
  // flags, and the same across two parks
  function automatic program_t visibility_program(int base, int spread);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 1, OFF_SEQUENCE);
    b = extract(b, 1, 2, 37);
    b = alu(b, 0, OP_ADD, 3, SRC_DESC_LO, c(0));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 4, 3, 1);
    b = alu(b, 1, OP_SUB, 5, 2, c(1));
    b = rewrite(b, 4'b0011, 16, 1);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 6, SRC_DESC_LO, 4);
    b = rewrite(b, 4'b1111, 3, 5);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 7, 100);
    b = alu(b, 0, OP_CNE, 2, 6, c(2));
    b = alu(b, 1, OP_CLT, 3, 4, 5);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_ADD, 8, 7, c(7));
    b = rewrite(b, 4'b1111, 17, 6);
    b = sel(b, 3, 2, 6, 7, 8);
    p.push_back(b);

    // 5 to 8: one for each choice of flags 3 and 2
    for (int k = 0; k < 4; k++) begin
      b = '0;
      b = rewrite(b, 4'b1111, 10, c(3 + k));
      if (k < 3) b = jump(b, 9);
      p.push_back(b);
    end

    b = '0;
    b = alu(b, 0, OP_XOR, 9, SRC_DESC_HI, 8);
    b = alu(b, 1, OP_ADD, 24, 1, 8);
    b = rewrite(b, 4'b1111, 4, 8);
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 10, 136);
    b = alu(b, 0, OP_CGE, 5, 9, c(8));
    b = alu(b, 1, OP_XOR, 25, 24, c(9));
    b = rewrite(b, 4'b1111, 6, 9);
    b = lkwait(b, 0);
    p.push_back(b);

    // 11: the state that the parking bundle left
    b = '0;
    b = extract(b, 0, 12, 204);
    b = alu(b, 0, OP_ADD, 11, 10, res(0, 1));
    b = alu(b, 1, OP_SUB, 13, 25, 9);
    b = sel(b, 5, 5, 13, 13, 13);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 11, c(10));
    b = jump(b, 14);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 11, c(11));
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 14, 12, 11);
    b = alu(b, 1, OP_CTST, 7, 13, c(12));
    b = rewrite(b, 4'b1111, 17, 13);
    b = lkwait(b, 1);
    p.push_back(b);

    // 15: the state that the second parking bundle left
    b = '0;
    b = alu(b, 0, OP_ADD, 15, SRC_DESC_HI, 14);
    b = sel(b, 7, 7, 17, 17, 17);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 12, 15);
    b = jump(b, 18);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 12, 14);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 13, 12);
    b = alu(b, 0, OP_XOR, 16, 15, res(1, 0));
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 14, 16);
    b = done(b);
    p.push_back(b);
    return spread_out(p, base, spread);
  endfunction

  // Writes all four context words and parks on a lookup. Its first bundle
  // after the park issues a second lookup without parking and reads a
  // register of every word, so it can issue only once the whole context is
  // back.
  function automatic program_t resume_program(int base);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = extract(b, 1, 25, 40);
    b = alu(b, 0, OP_XOR, 1, SRC_DESC_LO, c(9));
    b = alu(b, 1, OP_ADD, 9, SRC_DESC_HI, c(1));
    p.push_back(b);
    b = '0;
    b = extract(b, 0, 27, 100);
    b = extract(b, 1, 28, 230);
    b = alu(b, 0, OP_ADD, 17, SRC_DESC_LO, c(2));
    b = alu(b, 1, OP_XOR, 26, SRC_DESC_HI, c(3));
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = lkwait(b, 0);
    p.push_back(b);
    b = '0;
    b = lkup(b, 1);
    b = alu(b, 0, OP_ADD, 2, 1, 9);
    b = alu(b, 1, OP_XOR, 3, 17, 26);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 0, 2);
    p.push_back(b);
    b = '0;
    b = rewrite(b, 4'b1111, 1, 3);
    b = wait_all(b);
    p.push_back(b);
    b = '0;
    b = alu(b, 0, OP_XOR, 4, res(0, 0), res(1, 1));
    p.push_back(b);
    p.push_back('0);
    b = '0;
    b = rewrite(b, 4'b1111, 2, 4);
    b = done(b);
    p.push_back(b);
    return p;
  endfunction

  // One segment of straight code that reads no register until its lookup.
  // It ends by parking on that lookup, or by DONE in the bundle after it.
  function automatic program_t runner_program(int base, int length, bit by_done);
    program_t p;
    bundle_t b;
    b = '0;
    b = extract(b, 0, 24, OFF_SEQUENCE);
    b = extract(b, 1, 25, 72);
    p.push_back(b);
    for (int i = 1; i < length - 2; i++) begin
      b = '0;
      b = alu(b, 0, OP_ADD, 1 + i % 20, c(0), c(1));
      p.push_back(b);
    end
    if (by_done) begin
      b = '0;
      b = lkup(b, 0);
      p.push_back(b);
      b = '0;
      b = rewrite(b, 4'b1111, 1, 25);
      b = done(b);
      p.push_back(b);
    end else begin
      b = '0;
      b = lkwait(b, 0);
      p.push_back(b);
      b = '0;
      b = rewrite(b, 4'b1111, 1, res(0, 2));
      b = done(b);
      p.push_back(b);
    end
    return p;
  endfunction

endpackage
