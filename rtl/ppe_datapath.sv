module ppe_datapath #(
  parameter int ENGINE_ID = 0
) (
  input  logic          clk,
  input  logic          scan_en,

  input  logic [86:0]   d_bundle,
  input  logic [3:0]    thread,
  input  logic [511:0]  const_table,

  input  logic          x_valid,
  output logic [1:0]    compare_result,
  output logic [31:0]   x_write_mask,
  output logic [3:0]    write_words,
  output logic [1:0]    write_beats,
  output logic          write_desc,
  output logic [151:0]  key,

  input  logic          swap,
  input  logic [1023:0] shadow_registers,
  input  logic [511:0]  shadow_window,
  input  logic [255:0]  shadow_results,
  input  logic [63:0]   shadow_desc,
  output logic [1023:0] active_registers,
  output logic [511:0]  active_window,
  output logic [63:0]   active_desc,

  input  logic [3:0]    load_context,
  input  logic [255:0]  context_data,
  input  logic [1:0]    load_beat,
  input  logic [255:0]  window_data,
  input  logic [1:0]    load_result,
  input  logic [127:0]  result_data,
  input  logic          load_desc,
  input  logic [63:0]   desc_data
);

  logic [31:0][31:0] registers;
  logic [15:0][31:0] window;
  logic [1:0][127:0] results;
  logic [63:0] desc;

  logic [15:0][31:0] window_rewritten;
  logic [63:0] desc_rewritten;
  logic [63:0][31:0] source;
  logic [15:0][63:0] chunk;

  logic [1:0][3:0] d_alu_op;
  logic [1:0][4:0] d_alu_dst;
  logic [1:0][5:0] d_alu_a;
  logic [1:0][5:0] d_alu_b;
  logic [1:0] d_extract;
  logic [1:0][4:0] d_extract_dst;
  logic [1:0][8:0] d_offset;
  logic [3:0] d_rewrite_mask;
  logic [4:0] d_rewrite_word;
  logic [5:0] d_rewrite_src;

  logic [1:0][3:0] x_alu_op;
  logic [1:0][4:0] x_alu_dst;
  logic [1:0][31:0] x_a;
  logic [1:0][31:0] x_b;
  logic x_extract1;
  logic [4:0] x_extract1_dst;
  logic [1:0][63:0] x_chunk;
  logic [1:0][4:0] x_shift;
  logic [3:0] x_rewrite_mask;
  logic [4:0] x_rewrite_word;
  logic [31:0] x_rewrite_value;

  logic [31:0] d_write_mask;
  logic [31:0] x_dst_mask;
  logic [1:0][31:0] alu_result;
  logic [1:0][31:0] extract_result;
  logic [1:0] alu_write;
  logic extract1_write;
  logic rewrite;
  logic desc_clk;

  // d stage fields
  always_comb begin
    d_rewrite_mask = d_bundle[86:83];
    d_rewrite_word = d_bundle[82:78];
    d_rewrite_src = d_bundle[77:72];
    d_alu_op[1] = d_bundle[71:68];
    d_alu_dst[1] = d_bundle[67:63];
    d_alu_a[1] = d_bundle[62:57];
    d_alu_b[1] = d_bundle[56:51];
    d_alu_op[0] = d_bundle[50:47];
    d_alu_dst[0] = d_bundle[46:42];
    d_alu_a[0] = d_bundle[41:36];
    d_alu_b[0] = d_bundle[35:30];
    d_extract[1] = d_bundle[29];
    d_extract_dst[1] = d_bundle[28:24];
    d_offset[1] = d_bundle[23:15];
    d_extract[0] = d_bundle[14];
    d_extract_dst[0] = d_bundle[13:9];
    d_offset[0] = d_bundle[8:0];
  end

  // registers the bundle writes, decoded ahead for the interlock in d
  always_comb begin
    d_write_mask = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (d_alu_op[slot] >= 4'd1 && d_alu_op[slot] <= 4'd7)
        d_write_mask[d_alu_dst[slot]] = 1'b1;
      if (d_extract[slot])
        d_write_mask[d_extract_dst[slot]] = 1'b1;
    end
  end

  // rewrite of the bundle in x, seen by the extracts of the bundle in d
  assign rewrite = x_valid && x_rewrite_mask != 4'd0;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      window_rewritten[word] = window[word];
      if (rewrite && x_rewrite_word == 5'(word)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (x_rewrite_mask[lane])
            window_rewritten[word][lane*8 +: 8] = x_rewrite_value[lane*8 +: 8];
        end
      end
    end
  end

  always_comb begin
    desc_rewritten = desc;
    for (int half = 0; half < 2; half++) begin
      if (rewrite && x_rewrite_word == 5'(16 + half)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (x_rewrite_mask[lane])
            desc_rewritten[half*32 + lane*8 +: 8] = x_rewrite_value[lane*8 +: 8];
        end
      end
    end
  end

  // operand sources
  always_comb begin
    source = '0;
    for (int index = 0; index < 32; index++)
      source[index] = registers[index];
    for (int index = 0; index < 16; index++)
      source[32 + index] = const_table[index*32 +: 32];
    source[48] = desc[31:0];
    source[49] = desc[63:32];
    for (int index = 0; index < 4; index++) begin
      source[50 + index] = results[0][index*32 +: 32];
      source[54 + index] = results[1][index*32 +: 32];
    end
    source[58] = {26'd0, 2'(ENGINE_ID), thread};
  end

  // extract, first step: the 64 bits from the word of the offset
  always_comb begin
    for (int word = 0; word < 15; word++)
      chunk[word] = {window_rewritten[word + 1], window_rewritten[word]};
    chunk[15] = {32'd0, window_rewritten[15]};
  end

  // x stage registers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      x_alu_op[slot] <= d_alu_op[slot];
      x_alu_dst[slot] <= d_alu_dst[slot];
      x_a[slot] <= source[d_alu_a[slot]];
      x_b[slot] <= source[d_alu_b[slot]];
      x_chunk[slot] <= chunk[d_offset[slot][8:5]];
      x_shift[slot] <= d_offset[slot][4:0];
    end
    x_extract1 <= d_extract[1];
    x_extract1_dst <= d_extract_dst[1];
    x_dst_mask <= d_write_mask;
    x_rewrite_mask <= d_rewrite_mask;
    x_rewrite_word <= d_rewrite_word;
    x_rewrite_value <= source[d_rewrite_src];
  end

  // extract, second step
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      extract_result[slot] = 32'(x_chunk[slot] >> x_shift[slot]);
  end

  // compare and alu slots
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      case (x_alu_op[slot])
        4'd2: alu_result[slot] = x_a[slot] - x_b[slot];
        4'd3: alu_result[slot] = x_a[slot] & x_b[slot];
        4'd4: alu_result[slot] = x_a[slot] | x_b[slot];
        4'd5: alu_result[slot] = x_a[slot] ^ x_b[slot];
        4'd6: alu_result[slot] = x_a[slot] << x_b[slot][4:0];
        4'd7: alu_result[slot] = x_a[slot] >> x_b[slot][4:0];
        default: alu_result[slot] = x_a[slot] + x_b[slot];
      endcase
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      case (x_alu_op[slot])
        4'd8: compare_result[slot] = x_a[slot] == x_b[slot];
        4'd9: compare_result[slot] = x_a[slot] != x_b[slot];
        4'd10: compare_result[slot] = x_a[slot] < x_b[slot];
        4'd11: compare_result[slot] = x_a[slot] >= x_b[slot];
        default: compare_result[slot] = (x_a[slot] & x_b[slot]) != 32'd0;
      endcase
    end
  end

  // register writes of the bundle in x
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      alu_write[slot] = x_valid && x_alu_op[slot] >= 4'd1 && x_alu_op[slot] <= 4'd7;
  end

  assign extract1_write = x_valid && x_extract1;

  assign x_write_mask = x_valid ? x_dst_mask : '0;

  always_comb begin
    for (int word = 0; word < 4; word++)
      write_words[word] = x_write_mask[word*8 +: 8] != 8'd0;
    write_beats[0] = rewrite && x_rewrite_word[4:3] == 2'd0;
    write_beats[1] = rewrite && x_rewrite_word[4:3] == 2'd1;
    write_desc = rewrite && x_rewrite_word[4:1] == 4'b1000;
  end

  // active registers, slot priority alu 1, alu 0, extract 1, extract 0
  for (genvar index = 0; index < 32; index++) begin : g_register
    logic [31:0] value;
    logic [31:0] next;
    logic enable;
    logic gated_clk;

    // loads and swaps never meet a write of the bundle in x, so the alu
    // results, the latest data, come first
    always_comb begin
      if (alu_write[1] && x_alu_dst[1] == 5'(index))
        next = alu_result[1];
      else if (alu_write[0] && x_alu_dst[0] == 5'(index))
        next = alu_result[0];
      else if (extract1_write && x_extract1_dst == 5'(index))
        next = extract_result[1];
      else if (load_context[index / 8])
        next = context_data[(index % 8)*32 +: 32];
      else if (swap)
        next = shadow_registers[index*32 +: 32];
      else
        next = extract_result[0];
    end

    assign enable = load_context[index / 8] || swap || x_write_mask[index];

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= next;

    assign registers[index] = value;
  end

  // active window, one gate a word
  for (genvar word = 0; word < 16; word++) begin : g_window
    logic [31:0] value;
    logic [31:0] next;
    logic enable;
    logic gated_clk;

    always_comb begin
      if (load_beat[word / 8])
        next = window_data[(word % 8)*32 +: 32];
      else if (swap)
        next = shadow_window[word*32 +: 32];
      else
        next = window_rewritten[word];
    end

    assign enable = load_beat[word / 8] || swap || (rewrite && x_rewrite_word == 5'(word));

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= next;

    assign window[word] = value;
  end

  // active result slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_result
    logic [127:0] value;
    logic gated_clk;

    ppe_clock_gate u_gate (
      .clk(clk),
      .enable(load_result[slot] || swap),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load_result[slot])
        value <= result_data;
      else
        value <= shadow_results[slot*128 +: 128];
    end

    assign results[slot] = value;
  end

  // active descriptor
  ppe_clock_gate u_desc_gate (
    .clk(clk),
    .enable(load_desc || swap || write_desc),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (load_desc)
      desc <= desc_data;
    else if (swap)
      desc <= shadow_desc;
    else
      desc <= desc_rewritten;
  end

  assign active_registers = registers;
  assign active_window = window;
  assign active_desc = desc;

  // lookup key as the bundle in x reads it
  assign key = {registers[28][23:0], registers[27], registers[26], registers[25], registers[24]};

endmodule
