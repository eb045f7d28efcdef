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
--- a/tb/ppe_tb_pkg.sv
+++ b/tb/ppe_tb_pkg.sv
@@ -81,7 +81,7 @@
   localparam bit [15:0] A_HASH_SEED = 16'h0040;
 
   // metal revision that REVISION must read
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
 
   function automatic bit [15:0] a_dispatch(int k);
     return 16'h0100 + 16'(4 * k);
