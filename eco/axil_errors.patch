--- a/rtl/ppe_axil_slave.sv
+++ b/rtl/ppe_axil_slave.sv
@@ -11,6 +11,7 @@
   input s_axil_wvalid,
   output s_axil_wready,
   input [31:0] s_axil_wdata,
+  input [3:0] s_axil_wstrb,
   output s_axil_bvalid,
   input s_axil_bready,
   output [1:0] s_axil_bresp,
@@ -54,6 +55,18 @@
   logic next_have_ar;
   logic next_busy;
   logic core_idle;
+  logic write_whole;
+  logic write_error;
+  logic response_error;
+
+  // offsets of the register map, which is the same in both revisions
+  function automatic logic mapped(input logic [15:2] address);
+    logic registers;
+    logic tables;
+    registers = address[9:8] == 2'b00 && (address[7:2] <= 6'h09 || address[7:2] == 6'h10);
+    tables = (address[9:8] == 2'b01 || address[9:8] == 2'b10) && address[7:6] == 2'b00;
+    return address[15:14] == 2'b01 || (address[15:10] == 6'd0 && (registers || tables));
+  endfunction
 
   assign aw_take = s_axil_awvalid && awready;
   assign w_take = s_axil_wvalid && wready;
@@ -71,12 +84,18 @@
   assign next_have_ar = (have_ar || ar_take) && !start_read;
   assign next_busy = start_write || start_read || req || (bvalid && !s_axil_bready) || (rvalid && !s_axil_rready);
 
+  // a write with a strobe clear or to an unmapped offset is answered here and
+  // never reaches the core domain
+  assign write_error = !write_whole || !mapped(aw_address);
+
   // address and data holding
   always_ff @(posedge lite_clk) begin
     if (aw_take)
       aw_address <= s_axil_awaddr[15:2];
     if (w_take)
       w_data <= s_axil_wdata;
+    if (w_take)
+      write_whole <= &s_axil_wstrb;
     if (ar_take)
       ar_address <= s_axil_araddr[15:2];
     if (start_write || start_read) begin
@@ -98,17 +117,18 @@
       awready <= 1'b0;
       wready <= 1'b0;
       arready <= 1'b0;
+      response_error <= 1'b0;
     end else begin
       have_aw <= next_have_aw;
       have_w <= next_have_w;
       have_ar <= next_have_ar;
 
-      if (start_write || start_read)
+      if ((start_write && !write_error) || start_read)
         req <= 1'b1;
       else if (ack)
         req <= 1'b0;
 
-      if (req && ack && req_write)
+      if ((req && ack && req_write) || (start_write && write_error))
         bvalid <= 1'b1;
       else if (s_axil_bready)
         bvalid <= 1'b0;
@@ -118,6 +138,11 @@
       else if (s_axil_rready)
         rvalid <= 1'b0;
 
+      if (start_write)
+        response_error <= write_error;
+      else if (start_read)
+        response_error <= !mapped(ar_address);
+
       awready <= !next_have_aw && !next_have_ar && !next_busy && core_idle;
       wready <= !next_have_w && !next_busy && core_idle;
       arready <= !next_have_ar && !next_have_aw && !next_busy && core_idle;
@@ -132,7 +157,7 @@
   assign s_axil_arready = arready && !lite_rst;
   assign s_axil_bvalid = bvalid && !lite_rst;
   assign s_axil_rvalid = rvalid && !lite_rst;
-  assign s_axil_bresp = 2'b00;
-  assign s_axil_rresp = 2'b00;
+  assign s_axil_bresp = {response_error, 1'b0};
+  assign s_axil_rresp = {response_error, 1'b0};
 
 endmodule
--- a/rtl/ppe_metal_revision.sv
+++ b/rtl/ppe_metal_revision.sv
@@ -2,7 +2,7 @@
   output [3:0] revision
 );
 
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // every bit has a tie cell of each polarity beside it, so that a metal
   // change can move the bit from one to the other without a new cell
--- a/rtl/ppe_tile.sv
+++ b/rtl/ppe_tile.sv
@@ -32,10 +32,7 @@
   input s_axil_wvalid,
   output s_axil_wready,
   input [31:0] s_axil_wdata,
-  // every access is a whole word
-  // verilator lint_off UNUSEDSIGNAL
   input [3:0] s_axil_wstrb,
-  // verilator lint_on UNUSEDSIGNAL
   output s_axil_bvalid,
   input s_axil_bready,
   output [1:0] s_axil_bresp,
@@ -142,6 +139,7 @@
     .s_axil_wvalid(s_axil_wvalid),
     .s_axil_wready(s_axil_wready),
     .s_axil_wdata(s_axil_wdata),
+    .s_axil_wstrb(s_axil_wstrb),
     .s_axil_bvalid(s_axil_bvalid),
     .s_axil_bready(s_axil_bready),
     .s_axil_bresp(s_axil_bresp),
