set lib_dir $::env(LIB_DIR)
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

set_thread_count $::env(THREADS)

# slow corner libraries
# RVT first, for the units, flops, clock gates and the port driver; logic in
# LVT and SLVT; macros last
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# cells kept out of the netlist
# only DFFHQNx1-3 have SDFH twins for the scan swap; the smallest drives are
# barred to ease routing, as in the kit's own flow
set_dont_use {
  DFFHQx4_ASAP7_75t_R DFFLQ*_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
  DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R SDF*_ASAP7_75t_R
  BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINVDC*_ASAP7_75t_R HB*_ASAP7_75t_R
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# constant, equal and complementary registers stay, so that every flop pairs
# with its RTL register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# flop arrays such as the egress descriptors are built from registers
set_memory_limit 32768

foreach word $::env(SYNTH_PARAMS) {
  read_rtl -parameter $word
}
read_rtl -top $top {*}[split [string trim [read [open $::env(SYNTH_RTL)]]]]
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/ppe_tile.synth.v
