source flow/top/settings.tcl
set previous 5_global_place.odb
source flow/top/open.tcl

# clock domain of a flop: its clock pin traced back through gates and buffers to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create $scan_core_clock {} $scan_apb_clock {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from a known clock port"
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend domains $port [list $inst $x $y]
}

# Port paths are timed in func mode too, so each chain begins and ends on a
# flop next to its scan pins on the left edge. The long hops to and from the
# partition are then flop to flop, with a whole cycle.
proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [centre $box]
}

proc take_nearest {flops_name point pattern} {
  upvar $flops_name flops
  lassign $point x y
  set best ""
  set best_distance ""
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {($best_distance eq "" || $distance < $best_distance) && ![regexp $pattern [[lindex $flop 0] getName]]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

set ends [dict create]
foreach {chain clock} [list 0 $scan_core_clock 1 $scan_core_clock 2 $scan_core_clock 3 $scan_core_clock 4 $scan_apb_clock] {
  set flops [dict get $domains $clock]
  set head [take_nearest flops [port_point "scan_in\[$chain\]"] {^$}]
  set tail [take_nearest flops [port_point "scan_out\[$chain\]"] $scan_sync_pattern]
  dict set domains $clock $flops
  dict set ends $chain [list $head $tail]
}

# The other core flops are split into four groups of equal size: upper and
# lower half by height, then each half into a left and a right quarter. Each
# group follows the chain of the partition in its quarter.
set core [lsort -integer -index 2 [dict get $domains $scan_core_clock]]
set half [expr {[llength $core] / 2}]
set upper [lsort -integer -index 1 [lrange $core $half end]]
set lower [lsort -integer -index 1 [lrange $core 0 [expr {$half - 1}]]]
set upper_half [expr {[llength $upper] / 2}]
set lower_half [expr {[llength $lower] / 2}]
set groups [dict create \
  0 [lrange $upper 0 [expr {$upper_half - 1}]] \
  1 [lrange $upper $upper_half end] \
  2 [lrange $lower 0 [expr {$lower_half - 1}]] \
  3 [lrange $lower $lower_half end] \
  4 [dict get $domains $scan_apb_clock]]

# Order a group as a serpentine over bands of rows, beginning at the band
# nearest the start point and at the end of each band where the last ended.
proc serpentine {flops start_y band} {
  if {[llength $flops] == 0} {
    return {}
  }
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {abs([lindex $keys 0] * $band - $start_y) > abs([lindex $keys end] * $band - $start_y)} {
    set keys [lreverse $keys]
  }
  set order {}
  set rising 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$rising} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rising [expr {!$rising}]
  }
  return $order
}

# chains: scan_in, head flop, partition, serpentine, tail flop, scan_out
set band [expr {round($scan_band_height * $dbu)}]
set report [open $::env(XBAR_DIR)/reports/6_scan_chains.txt w]
for {set chain 0} {$chain < 5} {incr chain} {
  lassign [dict get $ends $chain] head tail
  set elements [list $head]
  if {$chain < 4} {
    set bank [$block findInst u_bank$chain]
    [$bank findITerm scan_in] disconnect
    lappend elements [list $bank]
    set start_y [lindex [centre [[$bank findITerm scan_out] getBBox]] 1]
  } else {
    set start_y [lindex $head 2]
  }
  lappend elements {*}[serpentine [dict get $groups $chain] $start_y $band] $tail

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set count 0
  foreach element $elements {
    set inst [lindex $element 0]
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm scan_in] connect $net
      set net [net_of [$inst findITerm scan_out] [$inst getName]_scan_out]
    } else {
      [$inst findITerm SI] connect $net
      set net [net_of [$inst findITerm QN] [$inst getName]_scan]
      incr count
    }
  }

  # The scan output is driven by a buffer from the RTL's tie-off. That buffer
  # now takes the last flop, so the port keeps its own driver.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    $port connect $net
  }

  set through [expr {$chain < 4 ? " through u_bank$chain" : ""}]
  puts $report "chain $chain: $count flops$through, from scan_in\[$chain\] to scan_out\[$chain\]"
  puts "scan chain $chain: $count flops$through"
  foreach element $elements {
    puts $report "  [[lindex $element 0] getName]"
  }
}
close $report

# tie-off cells left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(XBAR_DIR)/6_scan_stitch.odb
