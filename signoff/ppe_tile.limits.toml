kind = "block"
kit = "asap7"

# planned 48,000 cells, ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0 }

# reset inputs to their synchronizers
[timing]
max_delay_ns = 1.176

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# axi4-lite clock, 425 MHz
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.070]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port environment, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# header in and header out
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# lookup request and response
[[timing.port]]
name = "lkup_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.470]

# axi4-lite
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

# one packet per 16 cycles with two engines, in proportion to the engine count
[[goal]]
figure = "engine_cycles_per_packet"
value = "bench_cycles_per_packet * bench_engines"
max = 32.0

# outline from the base utilization, frozen with the RTL: die 231.552 x 144.720 um
[[goal]]
figure = "die_area_um2"
max = 33510.3
