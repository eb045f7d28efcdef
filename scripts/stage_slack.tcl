# setup slack of the X and F1 stages of every engine on a stage database
source $::env(FLOW_SETTINGS)

set stage $::env(SLACK_STAGE)
read_stage $stage
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc worst {label from to} {
  set paths [find_timing_paths -path_delay max {*}$from -to $to -group_path_count 1]
  if {![llength $paths]} { error "stage slack: no path for $label" }
  set path [lindex $paths 0]
  puts [format "%-12s slack %7.1f ps  arrival %7.1f ps  required %7.1f ps  %s -> %s" $label \
    [get_property $path slack] [get_property $path arrival] [get_property $path required] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# X ends at the fetch address register, F1 starts there and ends at the
# bank address pins and the banks' clock gate enables through the shared
# arbiter
set banks [get_cells -hierarchical u_ifetch.g_bank*.u_bank.u_macro]
set bank_pins [get_pins -of_objects $banks -filter "direction == input"]
set bank_pins [lsearch -all -inline -regexp [lmap pin $bank_pins { get_full_name $pin }] {/(addr_in|ce_in)}]
set gates [get_cells -quiet -hierarchical u_ifetch.g_bank*.u_bank.u_gate.u_cell]
lappend bank_pins {*}[lmap pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
  expr {[string match */ENA [get_full_name $pin]] ? [get_full_name $pin] : [continue]}
}]
if {![llength $bank_pins] || ![llength $gates]} { error "stage slack: no bank address pins or clock gates" }
for {set engine 0} {[llength [get_cells -quiet g_engine\[$engine\].u_engine.u_branch.fetch_pc*]]} {incr engine} {
  set fetch_pc [get_cells g_engine\[$engine\].u_engine.u_branch.fetch_pc*]
  worst "engine $engine X" {} [get_pins -of_objects $fetch_pc -filter "direction == input"]
  worst "engine $engine F1" [list -from $fetch_pc] [get_pins $bank_pins]
}
if {$engine == 0} { error "stage slack: no fetch address register" }

# the two long crossings, each side of its register slice, with the distance
# between the cells at the ends of the worst path
proc crossing {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $paths]} { error "stage slack: no path for $label" }
  set path [lindex $paths 0]
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  lassign $ends x0 y0 x1 y1
  puts [format "crossing %-26s slack %7.1f ps  %6.1f um  %s -> %s" $label [get_property $path slack] \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set ingress_slice [get_cells -quiet {u_ingress.g_slice[1].slice_* u_ingress.g_slice[1].skid_*}]
set egress_slice [get_cells -quiet {u_egress.slice_*}]
if {[llength $ingress_slice] && [llength $egress_slice]} {
  set window [get_cells {g_engine[1].u_engine.u_window_ram.u_macro}]
  set ingress [get_cells {u_ingress.first_data* u_ingress.second_data*}]
  crossing "ingress to slice" $ingress $ingress_slice
  crossing "ingress slice to engine 1" $ingress_slice $window
  crossing "egress banks to slice" [get_cells {u_egress.g_bank*.u_bank.u_macro}] $egress_slice
  crossing "egress slice to output" $egress_slice [get_cells {u_egress.hdr_out_t*}]
}
