set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_64x21.lef]

# floorplan, with values the plan does not allow
set utilization 0.50
set aspect 1.5
set channel 10.0
set macro_halo 1.0
set signal_layers M1-M7
set m7_group_tracks 256
set m7_reserved_tracks 64
set pin_order {
  left {lkup_*}
  right {hdr_in_* hdr_out_*}
  bottom {clk lite_clk scan_*}
}
