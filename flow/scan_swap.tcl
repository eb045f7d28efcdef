set block [ord::get_db_block]
set db [ord::get_db]

if {![info exists ::scan_reset_ports]} {
  set ::scan_reset_ports {rst_n lite_rst_n}
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_is_repeater {master} {
  return [regexp {^(INV|BUF|HB)[a-z0-9]*_ASAP7} [$master getName]]
}

# flops whose D pin is reached from the net through repeaters alone
proc scan_flops_fed_by {net} {
  set flops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[scan_is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[scan_is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

# reset synchronizers
# Both stages stay plain flops. In scan mode the synchronized reset is taken
# from the pin, so a scanned stage would be observed by nothing, and a scan
# mux on the first stage would hang chain logic on a node that may be
# metastable, which the synchronizer structure forbids.
set plain {}
foreach port $::scan_reset_ports {
  set first_stages [scan_flops_fed_by [scan_port_net $block $port]]
  if {[llength $first_stages] == 0} {
    error "scan: no synchronizer flop found behind $port"
  }
  foreach first $first_stages {
    lappend plain $first
    set output [$first findITerm QN]
    if {[$output getNet] ne "NULL"} {
      lappend plain {*}[scan_flops_fed_by [$output getNet]]
    }
  }
}

# swap candidates
set scan_enable [scan_port_net $block scan_en]
set swapped [dict create]
set unmapped {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![scan_is_flop $master]} {
    continue
  }
  if {[lsearch -exact $plain $inst] >= 0} {
    continue
  }
  if {[regexp {^SDFH} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    lappend unmapped "[$inst getName] ([$master getName])"
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
}
if {[llength $unmapped] > 0} {
  error "scan: [llength $unmapped] flops have no mux-D twin, first [lindex $unmapped 0]"
}

# swap, keeping name, place and functional nets
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq ""} {
    error "scan: the libraries have no $twin_name"
  }
  set old_master [[$inst getMaster] getName]
  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set inst [odb::dbInst_create $block $twin $name 0 $module]
  } else {
    set inst [odb::dbInst_create $block $twin $name]
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status

  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  # own output as scan input until the chains are stitched
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_qn"]
    $output connect $net
  }
  [$inst findITerm SI] connect [$output getNet]
  dict incr swapped "$old_master -> $twin_name"
}

# counts
set total 0
dict for {pair count} $swapped {
  puts "scan: swapped $count $pair"
  incr total $count
}
puts "scan: swapped $total flops, kept [llength $plain] synchronizer flops plain"
foreach inst $plain {
  puts "scan:   plain [$inst getName]"
}
