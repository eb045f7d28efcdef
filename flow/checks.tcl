# check_setup lists the asynchronous inputs, which carry a set_max_delay in
# place of a port delay, and the endpoints that only they reach; those pass
# when a bounded path reaches them, anything else fails the stage
proc check_constraints {report} {
  global asynchronous_inputs
  check_setup -verbose > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream

  set faults {}
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> - section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    switch -glob -- $section {
      "input port* missing set_input_delay" {
        if {$item ni $asynchronous_inputs} { lappend faults "no input delay: $item" }
      }
      "unconstrained endpoint*" {
        set path [find_timing_paths -to [get_pins $item] -path_delay max]
        if {![llength $path]} { lappend faults "unconstrained: $item" }
      }
      default { lappend faults "$section: $item" }
    }
  }
  foreach fault $faults { puts "check_setup: $fault" }
  if {[llength $faults]} { error "check_setup: [llength $faults] faults, see $report" }
}

# worst slack by path group
proc report_slack_summary {} {
  foreach group {clk lite_clk {path delay}} {
    set paths [find_timing_paths -path_group [list $group] -path_delay max]
    if {[llength $paths]} {
      puts [format "slack: %-10s %8.1f ps" $group [get_property [lindex $paths 0] slack]]
    }
  }
}

# threshold mix
proc report_threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "cells: %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# supply pins on a net
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr unconnected
      }
    }
  }
  if {$unconnected} { error "supply: $unconnected supply pins are not connected" }
}
