source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

read_stage_corners cts 1
set reports $build/global_route
file mkdir $reports

# signals on M2 to M7
# the M7 blockages of the lookup bus come with the database
# the tree's upper nets stay on M4 and above, as its timing assumed
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# the router reports overflow and goes on, so the congestion report decides.
# Its capacity is the tracks less the adjustment above, and a few edges one
# track over that reserve (at the memories' pin edges) still have free
# tracks, so up to overflow_limit edges pass with a note. The limit holds on
# the route after repair, which detailed routing takes; the first route is
# reported only, since repair and a full route again have cleared edges that
# the placement left over it.
set overflow_limit 10
proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  llength [lsearch -all [split [read_file $report] \n] {violation type:*}]
}
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
set overflow [overflow_edges $reports/congestion.rpt]
puts "global route: $overflow gcell edges over the reserve"
estimate_parasitics -global_routing
report_corner_timing $reports

# repair on global routes
global_route -start_incremental
# routed wires came out up to half again slower than these estimates on
# long nets, so slew keeps a margin
with_scan_ports_free { repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin }
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_hold $hold_margin -max_utilization $repair_utilization -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# the incremental update can leave an edge or two over; a full route of the
# repaired netlist then clears them
if {[overflow_edges $reports/congestion_repair.rpt] > $overflow_limit} {
  file delete $reports/congestion_repair.rpt
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt
}
set overflow [overflow_edges $reports/congestion_repair.rpt]
puts "global route after repair: $overflow gcell edges over the reserve"
if {$overflow > $overflow_limit} { error "global route: overflow on $overflow gcell edges after repair" }

# antennas
# the kit's technology LEF states no antenna rules, so this finds nothing
# unless the LEF changes
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas violations on global routes"

estimate_parasitics -global_routing
report_corner_timing $reports
check_supply_pins
write_stage global_route
write_guides $build/global_route/$design.guide
