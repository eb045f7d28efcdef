set corner $::env(CLOCK_CORNER)
set design_file $::env(CLOCK_DESIGN)
set skew_target 40.0
set insertion_target 300.0

if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) [file dirname $design_file]
}
source $::env(FLOW_SETTINGS)

# views of the corner
# The macros have a typical view only, which serves every corner.
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  set path [string map [list _SS_ $corner_tag] $lib]
  if {![file exists $path]} {
    set path [lindex [glob -nocomplain [regsub {_nldm_[0-9]+} $path {_nldm_*}]] 0]
  }
  read_liberty $path
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_def $design_file
}
read_sdc $::env(CLOCK_SDC)
# skew and insertion are read without the OCV derate, which would otherwise
# add the early-late spread of the whole tree to the skew
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
puts "clock $corner read: $design_file, $::env(CLOCK_SDC), [llength $slow_libs] libraries at $corner"

# clock pins of registers and macros
set block [ord::get_db_block]
set latency [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set kind flop
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && !($kind eq "macro" && [[$iterm getMTerm] getName] eq "clk")} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set clock_name [get_property $clock full_name]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      dict lappend latency "$clock_name $kind" [list $early $late [$iterm getName /]]
    }
  }
}

proc extremes {entries} {
  set early [lindex [lsort -real -index 0 $entries] 0]
  set late [lindex [lsort -real -index 1 $entries] end]
  return [list [lindex $early 0] [lindex $early 2] [lindex $late 1] [lindex $late 2]]
}

set failed {}
set figures {}
set all_flops {}
foreach clock {clk lite_clk} {
  if {![dict exists $latency "$clock flop"]} {
    puts "FAIL clock $corner: no register clock pin on $clock"
    exit 1
  }
  set flops [dict get $latency "$clock flop"]
  lappend all_flops {*}$flops
  lassign [extremes $flops] early early_pin late late_pin
  set skew [expr {$late - $early}]
  puts [format "clock %s %-8s %6d registers  insertion %6.1f ps  skew %5.1f ps  (earliest %s, latest %s)" \
    $corner $clock [llength $flops] $late $skew $early_pin $late_pin]
  lappend figures [format "%s %.0f/%.0f" $clock $skew $late]
  if {$skew > $skew_target} {
    lappend failed [format "%s skew %.1f ps" $clock $skew]
  }
  if {$late > $insertion_target} {
    lappend failed [format "%s insertion %.1f ps" $clock $late]
  }
  if {[dict exists $latency "$clock macro"]} {
    set macros [dict get $latency "$clock macro"]
    lassign [extremes $macros] macro_early - macro_late -
    set mean 0.0
    foreach entry $flops {
      set mean [expr {$mean + [lindex $entry 1]}]
    }
    set mean [expr {$mean / [llength $flops]}]
    puts [format "clock %s %-8s %6d macro clock pins at %.1f to %.1f ps, %.1f to %.1f ps ahead of the mean register" \
      $corner $clock [llength $macros] $macro_early $macro_late [expr {$mean - $macro_late}] [expr {$mean - $macro_early}]]
  }
}
lassign [extremes $all_flops] early - late -
set skew [expr {$late - $early}]
puts [format "clock %s both clocks skew %.1f ps" $corner $skew]
lappend figures [format "both %.0f" $skew]
if {$skew > $skew_target} {
  lappend failed [format "skew between clk and lite_clk registers %.1f ps" $skew]
}

# repeaters in front of macro inputs
set repeaters [dict create]
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr macro_inputs
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      dict set repeaters [$driver getName] [[$driver getMaster] getName]
      set net ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set net [$candidate getNet]
        }
      }
      if {$net eq ""} {
        break
      }
    }
  }
}
set delay_cells 0
set hold_named 0
dict for {name master} $repeaters {
  if {[regexp {^HB} $master]} {
    incr delay_cells
  }
  if {[string match hold* $name]} {
    incr hold_named
  }
}
puts "clock $corner hold: [dict size $repeaters] buffers in front of $macro_inputs macro inputs,\
  $hold_named of them from hold repair (named hold*), $delay_cells delay cells (HB*)"

if {[llength $failed] > 0} {
  puts "FAIL clock $corner: [join $failed {, }]"
  exit 1
}
puts "PASS clock $corner: skew/insertion ps [join $figures {, }]"
