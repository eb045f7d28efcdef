source [file join [file dirname [info script]] settings.tcl]

read_stage scan
check_constraints $build/global_place/check_setup.rpt

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density

# chains stitched by location
set ::scan_chain_file $build/place/scan_chains.txt
source_if_present scan_stitch.tcl

estimate_parasitics -placement
report_slack_summary
check_constraints $build/global_place/check_setup.rpt

global_connect
check_supply_pins

write_stage global_place
write_verilog $build/global_place/$design.v
