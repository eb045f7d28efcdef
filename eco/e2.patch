--- a/rtl/ppe_egress.sv
+++ b/rtl/ppe_egress.sv
@@ -45,6 +45,12 @@
   logic need_second;
   logic first_arriving;
   logic second_arriving;
+  logic slice_valid;
+  logic slice_last;
+  logic [255:0] slice_beat;
+  logic [63:0] slice_user;
+  logic first_moving;
+  logic second_moving;
   logic out_valid;
   logic first_taken;
   logic second_taken;
@@ -52,6 +58,8 @@
   logic data_clk;
   logic second_clk;
   logic user_clk;
+  logic slice_clk;
+  logic slice_user_clk;
 
   // finished beats, first beats to bank 0 and second beats to bank 1,
   // each bank taking one engine a cycle in round robin
@@ -115,8 +123,12 @@
   end
 
   // release in slot order, bank 0 then bank 1, each read in a cycle without a write to it
-  assign read[0] = !write[0] && filled[head] && !releasing && !out_valid;
-  assign read[1] = !write[1] && need_second;
+  // A first beat may be read while the output stage still holds the previous
+  // header, and it then waits in the slice. The second beat is read only when
+  // the output stage is empty. The first beat has then left the slice by the
+  // time the second arrives, and a header can still leave every five cycles.
+  assign read[0] = !write[0] && filled[head] && !releasing;
+  assign read[1] = !write[1] && need_second && !out_valid;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     assign bank_enable[bank] = write[bank] || read[bank];
@@ -186,6 +198,39 @@
   // one beat a cycle travels to the output stage by the east pins
   assign release_beat = second_arriving ? bank_data[1] : bank_data[0];
 
+  // register slice at mid-span, with the descriptor taken at the first read
+  assign first_moving = slice_valid && !slice_last && !out_valid;
+  assign second_moving = slice_valid && slice_last;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      slice_valid <= 1'b0;
+    else
+      slice_valid <= first_arriving || second_arriving || (slice_valid && !first_moving && !second_moving);
+  end
+
+  ppe_clock_gate u_slice_gate (
+    .clk(clk),
+    .enable(first_arriving || second_arriving),
+    .test_enable(scan_en),
+    .gated_clk(slice_clk)
+  );
+
+  always_ff @(posedge slice_clk) begin
+    slice_last <= second_arriving;
+    slice_beat <= release_beat;
+  end
+
+  ppe_clock_gate u_slice_user_gate (
+    .clk(clk),
+    .enable(read[0]),
+    .test_enable(scan_en),
+    .gated_clk(slice_user_clk)
+  );
+
+  always_ff @(posedge slice_user_clk)
+    slice_user <= head_desc;
+
   // output stage, both beats held before the first is offered
   assign first_taken = out_valid && !hdr_out_tlast && hdr_out_tready;
   assign second_taken = out_valid && hdr_out_tlast && hdr_out_tready;
@@ -197,11 +242,11 @@
       slot_free <= 1'b0;
       event_hdr_out <= 1'b0;
     end else begin
-      if (second_arriving)
+      if (second_moving)
         out_valid <= 1'b1;
       else if (second_taken)
         out_valid <= 1'b0;
-      if (second_arriving)
+      if (second_moving)
         hdr_out_tlast <= 1'b0;
       else if (first_taken)
         hdr_out_tlast <= 1'b1;
@@ -212,34 +257,34 @@
 
   ppe_clock_gate u_data_gate (
     .clk(clk),
-    .enable(first_arriving || first_taken),
+    .enable(first_moving || first_taken),
     .test_enable(scan_en),
     .gated_clk(data_clk)
   );
 
   ppe_clock_gate u_second_gate (
     .clk(clk),
-    .enable(second_arriving),
+    .enable(second_moving),
     .test_enable(scan_en),
     .gated_clk(second_clk)
   );
 
   ppe_clock_gate u_user_gate (
     .clk(clk),
-    .enable(read[0] || first_taken),
+    .enable(first_moving || first_taken),
     .test_enable(scan_en),
     .gated_clk(user_clk)
   );
 
   always_ff @(posedge data_clk)
-    hdr_out_tdata <= first_arriving ? release_beat : second_beat;
+    hdr_out_tdata <= first_moving ? slice_beat : second_beat;
 
   always_ff @(posedge second_clk)
-    second_beat <= release_beat;
+    second_beat <= slice_beat;
 
   // the descriptor goes with the first beat, zero with the second
   always_ff @(posedge user_clk)
-    hdr_out_tuser <= out_valid ? 64'd0 : head_desc;
+    hdr_out_tuser <= out_valid ? 64'd0 : slice_user;
 
   assign hdr_out_tvalid = out_valid && !rst;
 
--- a/rtl/ppe_ingress.sv
+++ b/rtl/ppe_ingress.sv
@@ -187,40 +187,76 @@
   end
 
   // the other engines sit across the die, behind one register slice each
+  // The slice takes a beat whenever its skid register is empty. The far
+  // engine's ready then ends at the slice, and both beats of a header leave
+  // the ingress in consecutive cycles. A first beat enters only an empty
+  // slice, which leaves the skid register to second beats and keeps the
+  // descriptor and slot in the output register.
   for (genvar engine = 1; engine < ENGINES; engine++) begin : g_slice
     logic slice_clk;
+    logic slice_desc_clk;
+    logic skid_clk;
     logic slice_valid;
+    logic skid_valid;
     logic slice_last;
     logic [255:0] slice_data;
+    logic [255:0] skid_data;
     logic [63:0] slice_desc;
     logic [5:0] slice_slot;
-
-    assign slice_load[engine] = pin_offer && destination == ENGINE_BITS'(engine) && !slice_full[engine];
+    logic taken;
+    logic load_direct;
+    logic load_skid;
+
+    assign slice_load[engine] = pin_offer && destination == ENGINE_BITS'(engine) && !skid_valid;
+    assign taken = slice_valid && hdr_ready[engine];
+    assign load_direct = slice_load[engine] && (!slice_valid || taken);
+    assign load_skid = slice_load[engine] && slice_valid && !taken;
 
     ppe_clock_gate u_slice_gate (
       .clk(clk),
-      .enable(slice_load[engine]),
+      .enable(load_direct || (taken && skid_valid)),
       .test_enable(scan_en),
       .gated_clk(slice_clk)
     );
 
     always_ff @(posedge slice_clk) begin
-      slice_last <= first_sent;
-      slice_data <= offer_data;
+      slice_last <= skid_valid || first_sent;
+      slice_data <= skid_valid ? skid_data : offer_data;
+    end
+
+    ppe_clock_gate u_slice_desc_gate (
+      .clk(clk),
+      .enable(load_direct),
+      .test_enable(scan_en),
+      .gated_clk(slice_desc_clk)
+    );
+
+    always_ff @(posedge slice_desc_clk) begin
       slice_desc <= first_user;
       slice_slot <= held_slot;
     end
 
+    ppe_clock_gate u_skid_gate (
+      .clk(clk),
+      .enable(load_skid),
+      .test_enable(scan_en),
+      .gated_clk(skid_clk)
+    );
+
+    always_ff @(posedge skid_clk)
+      skid_data <= offer_data;
+
     always_ff @(posedge clk) begin
-      if (rst)
-        slice_valid <= 1'b0;
-      else if (slice_load[engine])
-        slice_valid <= 1'b1;
-      else if (hdr_ready[engine])
+      if (rst) begin
         slice_valid <= 1'b0;
+        skid_valid <= 1'b0;
+      end else begin
+        slice_valid <= slice_load[engine] || skid_valid || (slice_valid && !taken);
+        skid_valid <= load_skid || (skid_valid && !taken);
+      end
     end
 
-    assign slice_full[engine] = slice_valid;
+    assign slice_full[engine] = slice_valid || skid_valid;
     assign hdr_valid[engine] = slice_valid;
     assign hdr_last[engine] = slice_last;
     assign hdr_data[engine*256 +: 256] = slice_data;
--- a/rtl/ppe_metal_revision.sv
+++ b/rtl/ppe_metal_revision.sv
@@ -2,7 +2,7 @@
   output [3:0] revision
 );
 
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
 
   // every bit has a tie cell of each polarity beside it, so that a metal
   // change can move the bit from one to the other without a new cell
--- a/rtl/ppe_tile.sv
+++ b/rtl/ppe_tile.sv
@@ -1,5 +1,5 @@
 module ppe_tile #(
-  parameter int ENGINES = 1,
+  parameter int ENGINES = 2,
   parameter int QUIET_CYCLES = 512
 ) (
   input clk,
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -447,6 +447,20 @@
   store or in the memory wrappers and the register file's read condition of
   release 1.2 (``ppe_egress.sv``, ``ppe_regfile_64x64.sv``,
   ``ppe_sram_256x128.sv``, ``ppe_sram_64x256.sv``).
+* The survivors of the two-engine tile's draw, base revision. The result-slot
+  read after dispatch survives as in the one-engine tile (``ppe_engine.sv``
+  line 252, here in engine 0). The control draw leaves the pick term of
+  ``start_packet`` inverted in thread 13 of engine 1 (``ppe_sched.sv`` line
+  372). The thread's program counter and flags are then loaded in every cycle
+  in which it waits for its next packet and is not picked, and kept through
+  the pick, instead of being loaded at the pick. A thread is picked at the
+  earliest one cycle after it is found ready, and it is found ready only
+  after the cycle in which its last packet ends, so it always waits a cycle
+  and both load the same dispatch class. They differ only when ``DISPATCH``
+  of that class is written in the cycle before the pick. The interface
+  document does not fix when a header reads ``DISPATCH`` (see above), so no
+  result at a port or register tells them apart, and the mutant is
+  equivalent under the specification. Its proof did not finish.
 * With one engine, the cycle in which the second beat of the header that
   takes the engine's last free window is passed to the engine. Both beats
   are taken at the port and counted either way, and the ingress can take no
--- a/tb/ppe_tb_pkg.sv
+++ b/tb/ppe_tb_pkg.sv
@@ -81,10 +81,10 @@
   localparam bit [15:0] A_HASH_SEED = 16'h0040;
 
   // metal revision that REVISION must read
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
 
   // engine count that STATUS.ENGINES must read
-  localparam int TILE_ENGINES = 1;
+  localparam int TILE_ENGINES = 2;
 
   function automatic bit [15:0] a_dispatch(int k);
     return 16'h0100 + 16'(4 * k);
