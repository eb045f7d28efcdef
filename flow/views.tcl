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

# mean register clock arrival in ps
# the model's arcs count from the clock pins, and the chip balances its tree
# and reads the port budgets against these figures
set stream [open $views/${design}_$corner.arrival w]
foreach clock {clk lite_clk} {
  puts $stream [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $stream

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/checks_$corner.rpt

# crossings between clk and lite_clk
# their slack bounds the skew that the chip may leave between the two clock pins
foreach {from to} {clk lite_clk lite_clk clk} {
  report_checks -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
    -path_delay min_max -digits 1 >> $views/checks_$corner.rpt
}

# die area outside the cut-outs, in strips between the cut-outs' x edges
# swap turns the strips to run along x, for cut-outs on the north and south edges
proc outside_cutouts {width height cutouts swap} {
  if {$swap} {
    lassign [list $height $width] width height
    set cutouts [lmap box $cutouts { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
  }
  set edges [list 0 $width]
  foreach box $cutouts { lappend edges [lindex $box 0] [lindex $box 2] }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $cutouts {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
    }
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $y} { lappend boxes [list $left $y $right $bottom] }
      set y [expr {max($y, $top)}]
    }
    if {$y < $height} { lappend boxes [list $left $y $right $height] }
  }
  if {$swap} {
    set boxes [lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
  }
  return $boxes
}

proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  format "      RECT %.3f %.3f %.3f %.3f ;" \
    [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]
}

if {$corner eq "tt"} {
  write_abstract_lef $views/$design.lef

  # lookup bus reservation
  # the abstract writer gives the M7 blockages as obstructions, merged with the
  # tile's own M7, which would keep the chip off its reserved tracks. Its M7
  # obstructions are replaced by one rectangle over each open part instead.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set x_origin [$die xMin]
  set y_origin [$die yMin]
  set width [expr {[$die xMax] - $x_origin}]
  set height [expr {[$die yMax] - $y_origin}]
  set groups {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: the M7 blockage at x [expr {[$box xMin] / $dbu}] um does not span the die"
    }
    lappend groups [list [expr {[$box xMin] - $x_origin}] [expr {[$box xMax] - $x_origin}]]
  }
  if {![llength $groups]} { error "views: the database has no M7 blockage" }
  set open {}
  set x 0
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group left right
    if {$left > $x} { lappend open [list $x $left] }
    set x [expr {max($x, $right)}]
  }
  if {$x < $width} { lappend open [list $x $width] }
  set obstructions [list "    LAYER M7 ;"]
  foreach part $open {
    lassign $part left right
    lappend obstructions [lef_rect [list $left 0 $right $height]]
  }

  # layers below M7
  # the writer leaves paths across the die between the tile's own shapes, so
  # each layer is obstructed whole. M4 and M5 keep a cut-out around every pin,
  # bloated by the layer's minimum spacing, open to the die edge.
  foreach layer {M1 M2 M3 M6} {
    lappend obstructions "    LAYER $layer ;" [lef_rect [list 0 0 $width $height]]
  }
  set tech [[ord::get_db] getTech]
  set cutout_count 0
  foreach layer {M4 M5} {
    set spacing [[$tech findLayer $layer] getSpacing]
    if {$spacing <= 0} { error "views: the technology LEF gives no spacing for $layer" }
    set cutouts {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          lappend cutouts [list \
            [expr {max(0, [$box xMin] - $x_origin - $spacing)}] \
            [expr {max(0, [$box yMin] - $y_origin - $spacing)}] \
            [expr {min($width, [$box xMax] - $x_origin + $spacing)}] \
            [expr {min($height, [$box yMax] - $y_origin + $spacing)}]]
        }
      }
    }
    incr cutout_count [llength $cutouts]
    lappend obstructions "    LAYER $layer ;"
    foreach box [outside_cutouts $width $height $cutouts [expr {$layer eq "M5"}]] {
      lappend obstructions [lef_rect $box]
    }
    puts "views: [llength $cutouts] $layer pin cut-outs, bloated by [expr {$spacing / $dbu}] um"
  }

  set stream [open $views/$design.lef]
  set lines [split [read $stream] \n]
  close $stream
  set replaced {M1 M2 M3 M4 M5 M6 M7}
  set text {}
  set section ""
  set layer ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      lappend text $line {*}$obstructions
      continue
    }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in $replaced} continue
    } elseif {$section eq "obs" && $layer in $replaced} {
      incr dropped
      continue
    } elseif {$section eq "" && $line eq "END $design" && [lsearch -regexp $text {^\s*OBS\s*$}] < 0} {
      lappend text "  OBS" {*}$obstructions "  END"
    }
    lappend text $line
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream [join $text \n]
  close $stream
  puts "views: $dropped obstructions of the abstract writer on M1 to M7 replaced by\
    [expr {[llength $obstructions] - 7}], [llength $groups] M7 groups left free, $cutout_count pin cut-outs"
}
