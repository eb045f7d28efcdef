set design ppe_tile
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set func_sdc $project/constraints/ppe_tile.func.sdc

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]

# slow corner, as in synthesis
set lib_dir $platform/lib/NLDM
set slow_libs [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
foreach vt {LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
  }
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# cells barred from repair
# RVT buffers and inverters are left to the clock tree
set barred_cells {
  DFFHQx4_ASAP7_75t_R DFFLQ*_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
  DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R
  BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINVDC*_ASAP7_75t_R HB*_ASAP7_75t_R
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# floorplan
set utilization 0.46
# cell area that placement and repair add to the scan netlist, as measured
set placement_growth 0.05
set aspect 1.6
set core_margin 1.08
set channel 15.0
set ingress_strip 15.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7

# macro roles, by instance path
set bank_master fakeram_256x128
set memory_master fakeram7_64x256
set engine_pattern {engine\[([0-9]+)\]}
set role_patterns {
  result  {result}
  window  {window}
  context {context}
}
set egress_pattern {egress}

# pins, by interface and edge, in order along the edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_order {
  left {
    hdr_in_tdata[*] hdr_in_tuser[*] hdr_in_tlast hdr_in_tvalid hdr_in_tready
  }
  right {
    hdr_out_tdata[*] hdr_out_tuser[*] hdr_out_tlast hdr_out_tvalid hdr_out_tready
  }
  top {
    lkup_req_data[*] lkup_req_valid lkup_req_ready
    lkup_rsp_valid lkup_rsp_tag[*] lkup_rsp_data[*]
  }
  bottom {
    scan_in[*] s_axil_aw* s_axil_w* s_axil_b*
    rst_n lite_rst_n scan_en scan_mode clk lite_clk
    s_axil_ar* s_axil_r* scan_out[*]
  }
}

# power grid
set m7_pitch 0.064
set m7_offset 0.016
set m7_group_tracks 192
set m7_reserved_tracks 64
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m8_width 1.6
set m9_width 1.6

# placement
set place_density 0.60

# timing
set asynchronous_inputs {rst_n lite_rst_n}

source [file join $project flow checks.tcl]

proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

proc read_stage {stage} {
  global build design func_sdc platform barred_cells
  read_views
  read_db $build/$stage/$design.odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $barred_cells
}

proc write_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

proc source_if_present {script} {
  global project
  if {[file exists $project/flow/$script]} {
    source $project/flow/$script
    return 1
  }
  puts "note: flow/$script is not in the tree yet, so this step is skipped"
  return 0
}
