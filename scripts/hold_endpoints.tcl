# hold slack at FF of every endpoint near the floor, with its class
# usage: HOLD_DESIGN=stage.odb HOLD_PARASITICS=global_route|file.spef HOLD_OUT=file.csv
#   FLOW_SETTINGS=settings.tcl FLOW_BUILD=dir $PNR scripts/hold_endpoints.tcl
# The class goes by the capture pin and the launch point of its worst path.
foreach name {HOLD_DESIGN HOLD_PARASITICS HOLD_OUT FLOW_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL endpoints: $name is not set"
    exit 2
  }
}
source $::env(FLOW_SETTINGS)
set design_file $::env(HOLD_DESIGN)
set parasitics $::env(HOLD_PARASITICS)
foreach input [list $design_file $func_sdc] {
  if {![file isfile $input]} {
    puts "FAIL endpoints: cannot run ($input does not exist)"
    exit 2
  }
}
if {$parasitics ne "global_route" && ![file isfile $parasitics]} {
  puts "FAIL endpoints: cannot run ($parasitics is neither global_route nor a file)"
  exit 2
}
set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 45.0}]

# fast corner alone, behind the built tree
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $fast_libs { read_liberty $lib }
read_db $design_file
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$parasitics eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set scan_ports {scan_en scan_mode scan_in*}
proc class_of {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set start_port [expr {[get_ports -quiet $start_name] ne "" && [get_property $start is_port]}]
  if {[get_property $end is_port]} { return "port output" }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
  set pin [get_property $end lib_pin_name]
  if {[[$inst getMaster] isBlock]} { return "macro input" }
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { return "clock gate enable" }
  if {$start_port} {
    foreach pattern $::scan_ports {
      if {[string match $pattern $start_name]} { return "scan between leaves" }
    }
    if {$pin ni {SI SE}} { return "port input" }
  }
  if {$pin in {SI SE} || [regexp {^(DHL|DLL)} [[$inst getMaster] getName]]} {
    set launch [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $start]]]
    if {!$start_port && $launch ne "NULL" && [[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      return "scan within leaf"
    }
    return "scan between leaves"
  }
  return "register to register"
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
if {![llength $paths]} {
  puts "FAIL endpoints: no hold path under $window ps in $design_file"
  exit 1
}
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint,class,startpoint,slack_ps"
set counts [dict create]
foreach path $paths {
  set class [class_of $path]
  dict incr counts $class
  puts $out [format "%s,%s,%s,%.2f" [get_full_name [get_property $path endpoint]] $class \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $out
puts "endpoints: [llength $paths] under $window ps at FF in $design_file ($parasitics)"
dict for {class count} $counts { puts "endpoints: $class $count" }
