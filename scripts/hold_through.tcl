# hold paths through given cells, timed at one corner as the sign-off times
# usage: HOLD_DESIGN=final.odb HOLD_SPEF=final.spef HOLD_SDC=views/ppe_tile.func.sdc
#        HOLD_THROUGH="cell ..." [HOLD_CORNER=ff|ss] FLOW_BUILD=build/e2 $PNR scripts/hold_through.tcl
# Only the named corner's Liberty is read, so no other corner's delays enter
# its clock arrivals; the report gives the two worst endpoints through each
# cell's input and the worst path in full.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HOLD_DESIGN HOLD_SPEF HOLD_SDC HOLD_THROUGH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold_through: $name is not set"
    exit 2
  }
}
foreach name {HOLD_DESIGN HOLD_SPEF HOLD_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL hold_through: cannot run ($::env($name) does not exist)"
    exit 2
  }
}
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
switch -- $corner {
  ff { set libs $fast_libs }
  ss { set libs $slow_libs }
  default {
    puts "FAIL hold_through: HOLD_CORNER is $corner, not ff or ss"
    exit 2
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
if {[catch {read_db $::env(HOLD_DESIGN)} message]} {
  puts "FAIL hold_through: cannot read $::env(HOLD_DESIGN) ($message)"
  exit 2
}
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

foreach cell $::env(HOLD_THROUGH) {
  set pins [get_pins -quiet $cell/A]
  if {[llength $pins] == 0} {
    puts "FAIL hold_through: no input pin A on $cell"
    exit 2
  }
  puts "=== hold through $cell at $corner"
  report_checks -path_delay min -through $pins -group_path_count 2 -format end
  report_checks -path_delay min -through $pins -digits 1
}
