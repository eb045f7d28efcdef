set design_file $::env(CROSSING_DESIGN)
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) [file dirname $design_file]
}
source $::env(FLOW_SETTINGS)

read_views
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_def $design_file
}
read_sdc $::env(CROSSING_SDC)

# uncertainty of the worst path of each crossing, as the timer applies it
# setup takes the larger 70 ps both ways, hold the 10 ps of either clock
set failed 0
set unread 0
foreach {from to delay expected} {
  lite_clk clk max 70
  clk lite_clk max 70
  lite_clk clk min 10
  clk lite_clk min 10
} {
  sta::redirect_string_begin
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -format full_clock_expanded -digits 2
  set report [sta::redirect_string_end]
  set values [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-)?clock uncertainty$} $report]
  set check [dict get {max setup min hold} $delay]
  if {[llength $values] != 2 || ![regexp {Startpoint:} $report]} {
    puts "crossing $from to $to $check: no path or no uncertainty line in the report"
    set unread 1
    continue
  }
  set value [expr {abs([lindex $values 1])}]
  if {abs($value - $expected) > 0.005} {
    puts "crossing $from to $to $check: uncertainty $value ps, needs $expected ps"
    set failed 1
  } else {
    puts "crossing $from to $to $check: uncertainty $value ps"
  }
}

if {$unread} {
  puts "FAIL crossing uncertainty: a crossing could not be read"
  exit 2
}
if {$failed} {
  puts "FAIL crossing uncertainty"
  exit 1
}
puts "PASS crossing uncertainty"
