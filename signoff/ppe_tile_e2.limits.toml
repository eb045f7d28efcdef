kind = "block"
kit = "asap7"

# two-engine derivative; sign-off fails above 1.5 times this setting,
# about twice the two-engine synthesis of about 75,000 cells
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

# two engines, as the bench's workload run prints them
[[goal]]
figure = "bench_engines"
min = 2
max = 2

# one packet per 16 cycles, the tile's share of the chip's line rate
[[goal]]
figure = "bench_cycles_per_packet"
max = 16.0

# outline sized by the plan's rule and routed in both revisions at release
# E2-1.0: die 293.760 x 183.600 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 53934.4
