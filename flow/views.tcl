source [file join [file dirname [info script]] settings.tcl]

# one corner a session, since a timing model written with several corners
# loaded takes the slow clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set views $build/views
set libs [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/final/$design.odb

# constraints without the driving cell, which the model would otherwise count
# into every input arc
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
# the kit has one set of extraction rules, so every corner's file comes from
# the same extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/checks_$corner.rpt

if {$corner eq "tt"} {
  write_abstract_lef $views/$design.lef

  # lookup bus reservation
  # the routing blockages on M7 belong to the chip, so each one must stand
  # in the abstract as an obstruction
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend reserved [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set stream [open $views/$design.lef]
  set text [read $stream]
  close $stream
  set first [lindex $reserved 0]
  if {[llength $reserved] && [string first [string trim $first] $text] < 0} {
    set obs "  OBS\n    LAYER M7 ;\n[join $reserved \n]\n"
    if {[regexp -indices {\n  OBS\n} $text where]} {
      set text [string replace $text [lindex $where 0] [lindex $where 1] "\n$obs"]
    } else {
      regexp -indices "\nEND $design" $text where
      set text [string replace $text [lindex $where 0] [lindex $where 0] "\n$obs  END\n"]
    }
    set stream [open $views/$design.lef w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "views: [llength $reserved] M7 reservations in the abstract"
}
