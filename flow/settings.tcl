set design ppe_tile
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set func_sdc $project/constraints/ppe_tile.func.sdc
# a release's rebuild reads the constraints that its layout was made with
if {[info exists ::env(LAYOUT_SDC)]} {
  set func_sdc [file normalize $::env(LAYOUT_SDC)]
}

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} { string cat $platform/lef/$macro.lef }]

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
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib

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
# routed bounds by revision, target and band in percent
set utilization_bounds {base {46.0 0.0} hash {50.0 2.0}}
# cell area that placement and repair add to the scan netlist, as measured
set placement_growth 0.05
set aspect 1.6
# outline frozen with the RTL, from the first synthesis at the target
# utilization (die 231.552 x 144.720 um); the flow-hash revision keeps it
set core_rows 528
set core_sites 4248
set core_margin 1.08
set channel 15.0
set ingress_strip 15.0
set macro_halo 2.0
set pin_mouth_width 3.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7

# macro roles, by instance path
set bank_master fakeram_256x128
set memory_master fakeram7_64x256
set descriptor_master fakeregfile_64x64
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
# cell density in the engine channel during global placement, percent
set engine_channel_west {g_engine\[0\].u_engine.u_context_ram.u_macro}
set engine_channel_east {u_ifetch.g_bank\[0\].u_bank.u_macro}
set engine_channel_density 30

# spares
# a group every 25 um over the core and along the north, west and east edges,
# and every 10 um along the south edge, whose AXI4-Lite slave runs on lite_clk
set spare_pitch 25.0
set spare_edge_pitch 25.0
set spare_south_pitch 10.0
set spare_edge_inset 1.5
set spare_mix {
  INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 1 HB3xp67_ASAP7_75t_R 1
}
set spare_port_mix {BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 1}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_L

# scan
set scan_chain_count 16
set scan_lite_chain 15
set scan_reset_ports {rst_n lite_rst_n}

# timing
set asynchronous_inputs {rst_n lite_rst_n}

# fast corner, for hold
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]

# clock tree
# M5 carries the clock wires, and the kit's mean clock RC overstates them.
# An RVT tree reached 435 to 464 ps at the slow corner, so the tree is LVT to
# keep within the 300 ps insertion target.
set clock_wire_layer M5
set clock_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_R
# the builder holds back 46 to 50 ps of this limit for legalizing and
# routing, and under 30 ps it padded the tree with delay levels
set clock_max_skew 60
set clock_sink_cluster 48
set memory_clock_pins {clk rclk wclk}
set memory_clock_lead 50
set port_buffer BUFx4_ASAP7_75t_L
set memory_clock_trials 8
# a memory clock pin loads its gate with 25 fF, which costs an ICGx1 about
# 110 ps at SS and the largest gate about 70 ps
set memory_gate_cell ICGx8DC_ASAP7_75t_R
set memory_gate_delay 70
# the gate taps a tree net within reach, since a long wire on a net high in
# the tree delays every register below it
set memory_gate_reach 40
# ps per um squared, half the signal wire's RC
set memory_wire_delay 0.003

# timing repair after the tree and on routes
# delay cells are freed for hold repair alone
set setup_margin 15
# the routed hold floor at FF, which a metal-only reroute must leave standing
set hold_floor 15
set hold_margin 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair_utilization 75

# routing
# detailed routing starts only within this setup slack at global route
set route_entry_slack -30
set route_slew_margin 30
# M5 to M7 run over the macros, where no pin needs access, so they keep a
# smaller reserve; the first route overflowed M6 over the engine memories at
# 0.25 with free tracks left. M2 gives a little more for the horizontal
# edges along the memories' west sides, which stayed one track over.
set global_route_adjustment {M2 0.20 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
# every threshold flavour has its own fillers, so each implant row closes
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules $platform/rcx_patterns.rules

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

# both corners in one session, for repair after the tree
# behind a built tree the constraints are read with the tree's mean arrival
# scan_en and scan_mode are constants of the functional constraints, so
# timing gives their nets no slew at all. Their buffer trees are checked and
# repaired with both ports free, as sign-off's slew check sees them.
proc with_scan_ports_free {script} {
  set ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $ports
  set status [catch {uplevel 1 $script} result]
  set_case_analysis 0 $ports
  if {$status} { error $result }
  return $result
}

proc read_stage_corners {stage {tree_built 0}} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs build design func_sdc platform barred_cells clock_wire_layer
  define_corners ss ff
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty -corner ss $lib }
  foreach lib $fast_libs { read_liberty -corner ff $lib }
  read_db $build/$stage/$design.odb
  set ::clock_tree_built $tree_built
  read_sdc $func_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    keep_reference_registers
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $barred_cells
}

# the port delays count from one register's clock pin; that register is kept
# as it is, so that no repair can remove the reference of every port delay
proc keep_reference_registers {} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch $words -reference_pin]
    if {$at < 0} continue
    set register [get_cells -of_objects [lindex $words $at+1]]
    set_dont_touch $register
    puts "reference: [get_name $clock] ports count from [get_full_name [lindex $words $at+1]]"
  }
}

# hold repair
# Repair buffers keep their size while hold is repaired, since the repair
# would otherwise turn a slew buffer into a delay cell too weak for its wire.
# Slew and load behind the new delay cells are then repaired with buffers,
# the delay cells held as they are.
proc repair_hold {margin args} {
  global hold_cells
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[regexp {^(load_slew|max_cap|max_length|wire|fanout|split|rebuffer)[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $hold_cells
  foreach inst $held { $inst setDoNotTouch 0 }

  set held {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  with_scan_ports_free { repair_design }
  foreach inst $held { $inst setDoNotTouch 0 }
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
