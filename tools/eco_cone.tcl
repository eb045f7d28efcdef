set lib_dir $::env(LIB_DIR)
set out $::env(CONE_OUT)

set_thread_count $::env(THREADS)

# spare kinds only
# the cone is mapped for area, since every gate takes one spare of its kind
foreach lib {
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
} {
  read_liberty $lib_dir/$lib
}
set_dont_use *
unset_dont_use $::env(CONE_CELLS)
set_port_buffer -none

read_rtl -top $::env(CONE_TOP) $::env(CONE_RTL)
link_design $::env(CONE_TOP)

synthesize -goal area -effort high

report_cell_usage > $out/cone_cells.rpt
write_netlist -noattr $out/cone_mapped.v
