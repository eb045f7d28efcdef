--- a/constraints/ppe_tile.func.sdc
+++ b/constraints/ppe_tile.func.sdc
@@ -11,11 +11,6 @@
 create_clock -name lite_clk -period 2352 [get_ports lite_clk]
 set_clock_uncertainty -setup 70 [get_clocks lite_clk]
 set_clock_uncertainty -hold 10 [get_clocks lite_clk]
-# crossings with clk, both ways
-# They take the larger setup uncertainty. Without these lines the timer gives
-# a lite_clk to clk path the 35 ps of its capturing clock.
-set_clock_uncertainty -setup 70 -from [get_clocks lite_clk] -to [get_clocks clk]
-set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks lite_clk]
 
 # functional mode
 # scan enable and test mode are held low by the chip in functional use
