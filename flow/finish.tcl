source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

set stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "detail_route"}]
read_stage_corners $stage 1
set reports $build/final
file mkdir $reports

# fillers
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# checks
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas violations"
drt::check_drc -output_file $reports/drc.rpt
set markers 0
if {[file exists $reports/drc.rpt]} {
  set markers [llength [lsearch -all [split [read_file $reports/drc.rpt] \n] {violation type:*}]]
}
puts "drc: $markers router markers"

# the database and DEF go out before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells $filler_cells $build/final/$design.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_corner_timing $reports
report_clock_skew -digits 1
