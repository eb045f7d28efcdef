# setup and hold by corner, limits and cells, for the stage in $reports
proc report_corner_timing {reports} {
  foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold_$corner.rpt
    foreach side {max min} {
      set slack none
      foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
      }
      set failing [llength [find_timing_paths -corner $corner -path_delay $side \
        -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "timing: %s %-5s worst %8s ps, %d failing endpoints" $corner \
        [dict get {max setup min hold} $side] [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $failing]
    }
  }
  report_tns -digits 1
  with_scan_ports_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt }
  puts "electrical: [llength [lsearch -all -regexp [split [read_file $reports/electrical.rpt] \n] {VIOLATED}]] violations"
  report_slack_summary
  report_threshold_mix
  report_design_area
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# worst hold slack into each macro's data and control pins, by corner
proc report_memory_hold {path} {
  set block [ord::get_db_block]
  set stream [open $path w]
  set worst {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in $::memory_clock_pins} continue
      lappend pins [get_pins [$iterm getName /]]
    }
    set line [$inst getName]
    foreach corner {ss ff} {
      set paths [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1]
      if {![llength $paths]} {
        append line " $corner untimed"
        dict set worst $corner untimed
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      append line [format " %s %.1f" $corner $slack]
      if {![dict exists $worst $corner] || ([dict get $worst $corner] ne "untimed" && $slack < [dict get $worst $corner])} {
        dict set worst $corner $slack
      }
    }
    puts $stream $line
  }
  close $stream
  set figures [lmap corner {ss ff} {
    set slack [dict get $worst $corner]
    expr {$slack eq "untimed" ? "untimed at $corner" : [format "%.1f ps at %s" $slack $corner]}
  }]
  puts "memory hold: worst [join $figures {, }] ([file tail $path])"
}
