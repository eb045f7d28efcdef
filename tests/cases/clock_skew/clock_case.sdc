create_clock -name clk -period 1176 [get_ports clk]
create_clock -name lite_clk -period 2352 [get_ports lite_clk]
set_input_delay 100 -clock clk [get_ports data]
