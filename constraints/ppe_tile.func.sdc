# times in ps, capacitance in fF

# core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# axi4-lite clock, 425 MHz
# divided by two from clk on the chip, rising with every other clk edge, so
# the two are timed together
create_clock -name lite_clk -period 2352 [get_ports lite_clk]
set_clock_uncertainty -setup 70 [get_clocks lite_clk]
set_clock_uncertainty -hold 10 [get_clocks lite_clk]
# crossings with clk, both ways
# They take the larger setup uncertainty. Without these lines the timer gives
# a lite_clk to clk path the 35 ps of its capturing clock.
set_clock_uncertainty -setup 70 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks lite_clk]

# functional mode
# scan enable and test mode are held low by the chip in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# header in and header out
set header_in [get_ports {hdr_in_tvalid hdr_in_tdata[*] hdr_in_tuser[*] hdr_in_tlast hdr_out_tready}]
set header_out [get_ports {hdr_in_tready hdr_out_tvalid hdr_out_tdata[*] hdr_out_tuser[*] hdr_out_tlast}]
set_input_delay {*}$core -max 530 $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max 530 $header_out
set_output_delay {*}$core -min 0 $header_out

# lookup request and response
# lkup_req_ready comes from the lookup engine across the array, as the response does
set lookup_in [get_ports {lkup_req_ready lkup_rsp_valid lkup_rsp_data[*] lkup_rsp_tag[*]}]
set lookup_out [get_ports {lkup_req_valid lkup_req_data[*]}]
set_input_delay {*}$core -max 650 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 470 $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# axi4-lite
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$lite -max 1180 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 1180 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# scan chains
# no data moves on them in this mode; half a core period each way keeps every
# chain end constrained
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 588 $scan_ports_in
set_input_delay {*}$core -min 0 $scan_ports_in
set_output_delay {*}$core -max 588 $scan_ports_out
set_output_delay {*}$core -min 0 $scan_ports_out

# resets
set reset_ports [get_ports {rst_n lite_rst_n}]
# asynchronous to the tile and caught by two-flop synchronizers, so the delay
# is bounded to one core period and no hold check applies
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
