# scan hops of a layout at FF: leaf nets, clock arrivals, wire and hold slack
# usage: HOPS_DESIGN=stage.odb HOPS_OUT=file.csv FLOW_SETTINGS=settings.tcl
#   [HOPS_SPEF=file.spef] FLOW_BUILD=dir $PNR scripts/scan_hops.tcl
# A hop runs from a flop's output to the scan input of the next flop in its
# chain, through hold cells where repair put them.
foreach name {HOPS_DESIGN HOPS_OUT FLOW_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL hops: $name is not set"
    exit 2
  }
}
source $::env(FLOW_SETTINGS)
set design_file $::env(HOPS_DESIGN)
if {![file isfile $design_file]} {
  puts "FAIL hops: cannot run ($design_file does not exist)"
  exit 2
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $fast_libs { read_liberty $lib }
read_db $design_file
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(HOPS_SPEF)] && $::env(HOPS_SPEF) ne ""} {
  read_spef $::env(HOPS_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set out [open $::env(HOPS_OUT) w]
puts $out "capture,launch,same_leaf,launch_clock_ps,capture_clock_ps,hold_cells,distance_um,slack_ps"
set hops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue

  # back through hold cells to the launching flop
  set net [$si getNet]
  set cells 0
  set launch ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      set launch $source
      break
    }
    if {![regexp {^(HB|BUF)} [[$source getMaster] getName]]} break
    incr cells
    set net [[$source findITerm A] getNet]
  }
  if {$launch eq ""} continue

  set launch_clock [[$launch findITerm CLK] getNet]
  set capture_clock [[$inst findITerm CLK] getNet]
  set launch_at [get_property [get_pins [[$launch findITerm CLK] getName /]] arrival_min_rise]
  set capture_at [get_property [get_pins [[$inst findITerm CLK] getName /]] arrival_max_rise]
  lassign [centre $launch] x0 y0
  lassign [centre $inst] x1 y1
  set slack [get_property [get_pins [$si getName /]] slack_min]
  puts $out [format "%s,%s,%d,%.1f,%.1f,%d,%.1f,%.2f" [$inst getName] [$launch getName] \
    [expr {$launch_clock eq $capture_clock}] $launch_at $capture_at $cells \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $slack]
  incr hops
}
close $out
if {!$hops} {
  puts "FAIL hops: no scan hop in $design_file"
  exit 1
}
puts "hops: $hops scan hops of $design_file written to $::env(HOPS_OUT)"
