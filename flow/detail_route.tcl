source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

read_stage_corners global_route 1
set reports $build/detail_route
file mkdir $reports
read_guides $build/global_route/$design.guide
set_routing_layers -signal $signal_layers

# entry conditions
# a route that starts far from timing closure only moves the problem, so
# the slow-corner setup slack must be within route_entry_slack
estimate_parasitics -global_routing
set worst 0.0
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
if {$worst < $route_entry_slack} {
  error [format "detail route: setup slack %.1f ps at global route is below %.1f ps" $worst $route_entry_slack]
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set faults [check_wiring]
puts "wiring: $faults faults"

write_stage detail_route
