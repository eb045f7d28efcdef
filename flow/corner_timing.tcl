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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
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
