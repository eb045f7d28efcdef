--- a/rtl/ppe_csr.sv
+++ b/rtl/ppe_csr.sv
@@ -16,6 +16,7 @@
   output logic run,
   output logic [ENGINES*160-1:0] dispatch_table,
   output logic [ENGINES*512-1:0] const_table,
+  output logic [ENGINES*32-1:0] hash_seed,
 
   input [6:0] headers_in_tile,
   input quiet,
@@ -46,6 +47,7 @@
   logic select_control;
   logic select_dispatch;
   logic select_const;
+  logic select_seed;
   logic select_code;
   logic select_code_bank;
   logic [COUNTERS-1:0] select_counter;
@@ -79,6 +81,7 @@
       select_control <= req_address[15:2] == 14'h0000;
       select_dispatch <= req_address[15:6] == 10'h004;
       select_const <= req_address[15:6] == 10'h008;
+      select_seed <= req_address[15:2] == 14'h0010;
       select_code <= code_window;
       select_code_bank <= code_bank_access;
       for (int index = 0; index < COUNTERS; index++)
@@ -174,6 +177,16 @@
     end
   end
 
+  // hash seed, one copy an engine
+  for (genvar copy = 0; copy < ENGINES; copy++) begin : g_seed
+    always_ff @(posedge clk) begin
+      if (rst)
+        hash_seed[copy*32 +: 32] <= '1;
+      else if (register_write && select_seed)
+        hash_seed[copy*32 +: 32] <= req_wdata;
+    end
+  end
+
   // code window staging
   for (genvar index = 0; index < 3; index++) begin : g_stage
     logic stage_clk;
@@ -207,12 +220,14 @@
       case (req_address[7:2])
         6'h00: read_value = {31'd0, run};
         6'h01: read_value = {15'd0, quiet, 1'b0, headers_in_tile, 6'd0, 2'(ENGINES)};
+        6'h02: read_value = 32'd1;
         6'h04: read_value = counter[0];
         6'h05: read_value = counter[1];
         6'h06: read_value = counter[2];
         6'h07: read_value = counter[3];
         6'h08: read_value = counter[4];
         6'h09: read_value = counter[5];
+        6'h10: read_value = hash_seed[31:0];
         default: read_value = 32'd0;
       endcase
     end else if (req_address[15:6] == 10'h004) begin
--- a/rtl/ppe_datapath.sv
+++ b/rtl/ppe_datapath.sv
@@ -7,6 +7,7 @@
   input  logic [86:0]   d_bundle,
   input  logic [3:0]    thread,
   input  logic [511:0]  const_table,
+  input  logic [31:0]   hash_seed,
 
   input  logic          x_valid,
   output logic [1:0]    compare_result,
@@ -71,6 +72,10 @@
   logic [31:0] d_write_mask;
   logic [31:0] x_dst_mask;
   logic [1:0][31:0] alu_result;
+  localparam logic [31:0] HASH_POLYNOMIAL = 32'h04C1_1DB7;
+
+  logic [31:0] hash_result;
+  logic x_hash;
   logic [1:0][31:0] extract_result;
   logic [1:0] alu_write;
   logic extract1_write;
@@ -102,11 +107,13 @@
   always_comb begin
     d_write_mask = '0;
     for (int slot = 0; slot < 2; slot++) begin
-      if (d_alu_op[slot] >= 4'd1 && d_alu_op[slot] <= 4'd7)
-        d_write_mask[d_alu_dst[slot]] = 1'b1;
       if (d_extract[slot])
         d_write_mask[d_extract_dst[slot]] = 1'b1;
     end
+    if ((d_alu_op[0] >= 4'd1 && d_alu_op[0] <= 4'd7) || d_alu_op[0] == 4'd15)
+      d_write_mask[d_alu_dst[0]] = 1'b1;
+    if (d_alu_op[1] >= 4'd1 && d_alu_op[1] <= 4'd7 && d_alu_op[0] != 4'd15)
+      d_write_mask[d_alu_dst[1]] = 1'b1;
   end
 
   // rewrite of the bundle in x, seen by the extracts of the bundle in d
@@ -184,6 +191,35 @@
   end
 
   // compare and alu slots
+  // hash, crc-32 of {a0, b0, a1, b1} from the seed, most significant bit first
+  // The register loop is unrolled into one xor tree a result bit, with the
+  // taps worked out at elaboration, because a chain of 128 steps is far too
+  // deep for the x stage.
+  function automatic logic [31:0][159:0] hash_taps();
+    logic [31:0][159:0] state;
+    logic [159:0] feedback;
+    for (int bit_index = 0; bit_index < 32; bit_index++)
+      state[bit_index] = 160'(1) << (128 + bit_index);
+    for (int bit_index = 127; bit_index >= 0; bit_index--) begin
+      feedback = state[31] ^ (160'(1) << bit_index);
+      for (int out = 31; out > 0; out--)
+        state[out] = state[out - 1] ^ (HASH_POLYNOMIAL[out] ? feedback : 160'd0);
+      state[0] = feedback;
+    end
+    return state;
+  endfunction
+
+  localparam logic [31:0][159:0] HASH_TAPS = hash_taps();
+
+  assign x_hash = x_alu_op[0] == 4'd15;
+
+  always_comb begin
+    logic [159:0] hash_input;
+    hash_input = {hash_seed, x_a[0], x_b[0], x_a[1], x_b[1]};
+    for (int out = 0; out < 32; out++)
+      hash_result[out] = ^(hash_input & HASH_TAPS[out]);
+  end
+
   always_comb begin
     for (int slot = 0; slot < 2; slot++) begin
       case (x_alu_op[slot])
@@ -193,6 +229,7 @@
         4'd5: alu_result[slot] = x_a[slot] ^ x_b[slot];
         4'd6: alu_result[slot] = x_a[slot] << x_b[slot][4:0];
         4'd7: alu_result[slot] = x_a[slot] >> x_b[slot][4:0];
+        4'd15: alu_result[slot] = hash_result;
         default: alu_result[slot] = x_a[slot] + x_b[slot];
       endcase
     end
@@ -212,8 +249,8 @@
 
   // register writes of the bundle in x
   always_comb begin
-    for (int slot = 0; slot < 2; slot++)
-      alu_write[slot] = x_valid && x_alu_op[slot] >= 4'd1 && x_alu_op[slot] <= 4'd7;
+    alu_write[0] = x_valid && ((x_alu_op[0] >= 4'd1 && x_alu_op[0] <= 4'd7) || x_hash);
+    alu_write[1] = x_valid && x_alu_op[1] >= 4'd1 && x_alu_op[1] <= 4'd7 && !x_hash;
   end
 
   assign extract1_write = x_valid && x_extract1;
--- a/rtl/ppe_engine.sv
+++ b/rtl/ppe_engine.sv
@@ -31,7 +31,8 @@
   input  logic         rsp_slot,
   input  logic [127:0] rsp_data,
   input  logic [159:0] dispatch_table,
-  input  logic [511:0] const_table
+  input  logic [511:0] const_table,
+  input  logic [31:0]  hash_seed
 );
 
   localparam logic [2:0] OP_LKUP = 3'd3;
@@ -57,6 +58,7 @@
   logic [2:0] d_op;
   logic d_lookup;
   logic d_park;
+  logic d_hash;
   logic [1:0] d_alu_reads;
   logic [1:0] d_compare;
   logic d_rewrite;
@@ -226,9 +228,11 @@
   assign d_op = d_bundle[127:125];
   assign d_lookup = d_op == OP_LKUP || d_op == OP_LKWAIT;
   assign d_park = d_op == OP_LKWAIT || d_op == OP_WAIT || d_op == OP_DONE;
-  assign d_alu_reads[1] = d_bundle[71:68] >= 4'd1 && d_bundle[71:68] <= 4'd12;
-  assign d_alu_reads[0] = d_bundle[50:47] >= 4'd1 && d_bundle[50:47] <= 4'd12;
-  assign d_compare[1] = d_bundle[71:68] >= 4'd8 && d_bundle[71:68] <= 4'd12;
+  // a hash in slot 0 reads the operands of both slots, and slot 1 does nothing else
+  assign d_hash = d_bundle[50:47] == 4'd15;
+  assign d_alu_reads[1] = (d_bundle[71:68] >= 4'd1 && d_bundle[71:68] <= 4'd12) || d_hash;
+  assign d_alu_reads[0] = (d_bundle[50:47] >= 4'd1 && d_bundle[50:47] <= 4'd12) || d_hash;
+  assign d_compare[1] = d_bundle[71:68] >= 4'd8 && d_bundle[71:68] <= 4'd12 && !d_hash;
   assign d_compare[0] = d_bundle[50:47] >= 4'd8 && d_bundle[50:47] <= 4'd12;
   assign d_rewrite = d_bundle[86:83] != 4'd0;
 
@@ -263,9 +267,9 @@
           d_needs[V_BEAT + 1] = 1'b1;
       end
     end
-    if (d_alu_reads[1] && d_bundle[71:68] <= 4'd7)
+    if (d_alu_reads[1] && d_bundle[71:68] <= 4'd7 && !d_hash)
       d_needs[int'(d_bundle[67:66])] = 1'b1;
-    if (d_alu_reads[0] && d_bundle[50:47] <= 4'd7)
+    if (d_alu_reads[0] && (d_bundle[50:47] <= 4'd7 || d_hash))
       d_needs[int'(d_bundle[46:45])] = 1'b1;
     if (d_rewrite && !d_bundle[82])
       d_needs[V_BEAT + 32'(d_bundle[81])] = 1'b1;
@@ -384,6 +388,7 @@
     .d_bundle(d_bundle[86:0]),
     .thread(active_thread),
     .const_table(const_table),
+    .hash_seed(hash_seed),
     .x_valid(x_valid),
     .compare_result(compare_result),
     .x_write_mask(x_write_mask),
--- a/rtl/ppe_tile.sv
+++ b/rtl/ppe_tile.sv
@@ -69,6 +69,7 @@
   logic run;
   logic [ENGINES*160-1:0] dispatch_table;
   logic [ENGINES*512-1:0] const_table;
+  logic [ENGINES*32-1:0] hash_seed;
   logic [6:0] headers_in_tile;
   logic quiet;
   logic event_hdr_in;
@@ -177,6 +178,7 @@
     .run(run),
     .dispatch_table(dispatch_table),
     .const_table(const_table),
+    .hash_seed(hash_seed),
     .headers_in_tile(headers_in_tile),
     .quiet(quiet),
     .event_hdr_in(event_hdr_in),
@@ -319,7 +321,8 @@
       .rsp_slot(rsp_slot),
       .rsp_data(rsp_data),
       .dispatch_table(dispatch_table[engine*160 +: 160]),
-      .const_table(const_table[engine*512 +: 512])
+      .const_table(const_table[engine*512 +: 512]),
+      .hash_seed(hash_seed[engine*32 +: 32])
     );
   end
 
