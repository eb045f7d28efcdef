# slow corner, ideal clocks, placement parasitics
set reports $build/place
estimate_parasitics -placement
check_constraints $reports/check_setup.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_wns -digits 1
report_tns -digits 1
report_slack_summary
report_threshold_mix
report_design_area
