# lite_clk is clk divided by two on the chip, rising edges together
related_clocks = [["clk", "lite_clk"]]

# func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/ppe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# assumed array power of the descriptor store, added to its Liberty power
# in the drop analysis: the specification's 64x256 figure scaled to a quarter
# of the bits (doc/plan.rst, IR drop budget)
[power]
macro_mw = { fakeregfile_64x64 = 0.5 }
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan ports, both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional ports while shifting
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "lkup_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

# reset pins, each synchronized by two flops in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchronizer in the clock domain of each"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every AXI4-Lite access is a whole 32-bit word, so the two low address bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite responses are OKAY (2'b00) or, in metal revision 1, SLVERR (2'b10), so bit 0 is always 0"
