source [file join [file dirname [info script]] settings.tcl]

read_stage scan
check_constraints $build/global_place/check_setup.rpt

# pin mouths of the memories
# every memory has its pins on one edge, and the first route overflowed M2 to
# M4 there by one track where cells crowded the halo; a soft blockage beyond
# the halo keeps the placer's cells back and leaves the router room to fan the
# pins out, while taps and the legalizer may still use it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$mean - [$box xMin] < [$box xMax] - $mean} {
    set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set region [list [expr {$edge - $pin_mouth_width}] $bottom $edge $top]
  } else {
    set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set region [list $edge $bottom [expr {$edge + $pin_mouth_width}] $top]
  }
  create_blockage -region $region -soft
}

# engine channel
# the channel between the engine memories' pin edge and bank 0's carries the
# pins of three macros, and the first routes of the descriptor store's
# floorplans overflowed there or at bank 0's pin edge (1,002 and 116 gcell
# edges), so its cells are held to a low density to leave room for wires.
set channel_west [expr {[[[$block findInst $engine_channel_west] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[$block findInst $engine_channel_east] getBBox] xMin] / double($dbu)}]
set core [$block getCoreArea]
set channel_blockage [create_blockage -region [list $channel_west [expr {[$core yMin] / double($dbu)}] \
  $channel_east [expr {[$core yMax] / double($dbu)}]] -max_density $engine_channel_density]

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density

# the fixed taps and row ends in the channel would fail the legalizer's
# checks under the blockage, so it serves global placement only
odb::dbBlockage_destroy $channel_blockage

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
