# usage: CHECK_LEVEL=top|bank CHECK_DEF=placed.def openroad -exit tests/check_floorplan.tcl
# Reads TECH_LEF, CELL_LEFS, MACRO_LEFS and, for the top, XBAR_BANK_LEF.

set passed 0
set failed 0

proc result {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
    incr ::passed
  } else {
    puts "FAIL $name: $message"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Anything that stops the check before the end is a failure.
proc abort {message} {
  result setup 0 $message
  finish
}

foreach name {CHECK_LEVEL CHECK_DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {top bank}} {
  abort "CHECK_LEVEL must be top or bank, not '$level'"
}
if {$level eq "top" && (![info exists ::env(XBAR_BANK_LEF)] || ![file exists $::env(XBAR_BANK_LEF)])} {
  abort "the top needs the partition's abstract in XBAR_BANK_LEF"
}
if {![file exists $::env(CHECK_DEF)]} {
  abort "no placed DEF at $::env(CHECK_DEF)"
}

# targets
# The floorplan sizes the partition at 48% of its core. Taps, the scan twins
# and repair buffers come on top in placement, so the placed partition may lie
# up to 3 points from it.
set targets [dict create \
  bank_utilization 0.48 \
  utilization_tolerance 0.03 \
  channel_max 12.0 \
  gap_tolerance 0.5 \
  notch_share_x {0.35 0.45} \
  notch_share_y {0.22 0.28}]

# layer limits, the specification's
proc limit {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key\\s*=\\s*\"(M\\d)\"" $text -> layer]} {
    abort "$file has no $key"
  }
  return $layer
}
set limits [dict get {top signoff/xbar.limits.toml bank signoff/xbar_bank.limits.toml} $level]
set top_layer [limit $limits top_layer]
set top_supply_layer [limit $limits top_supply_layer]

# the flow's own settings, read in an interpreter of their own
set flow_dir [dict get {top flow/top bank flow/bank} $level]
set settings [interp create -safe]
if {[catch {
  set handle [open $flow_dir/settings.tcl]
  $settings eval [read $handle]
  close $handle
} message]} {
  abort "cannot read $flow_dir/settings.tcl: $message"
}

proc layer_number {name} {
  if {![regexp {^M(\d)$} $name -> number]} {
    return 99
  }
  return $number
}

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$level eq "top"} {
    read_lef $::env(XBAR_BANK_LEF)
  }
  read_def $::env(CHECK_DEF)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# routing layers: every set_routing_layers of the flow, run with the flow's settings
$settings eval {
  set routing_ranges {}
  proc set_routing_layers {args} {
    global routing_ranges
    if {[dict exists $args -signal]} {
      lappend routing_ranges [dict get $args -signal]
    }
  }
}
set highest_signal ""
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set handle [open $script]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^\s*set_routing_layers\s} $line]} {
      continue
    }
    if {[catch {$settings eval $line} message]} {
      result routing_layers 0 "[file tail $script]: $message"
    }
  }
}
foreach range [$settings eval {set routing_ranges}] {
  set high [lindex [split $range -] end]
  if {$highest_signal eq "" || [layer_number $high] > [layer_number $highest_signal]} {
    set highest_signal $high
  }
}
if {$highest_signal eq ""} {
  result routing_layers 0 "no set_routing_layers in $flow_dir, so routing may use every layer"
} else {
  result routing_layers [expr {[layer_number $highest_signal] <= [layer_number $top_layer]}] \
    "signals up to $highest_signal in the flow, $top_layer allowed"
}

# supply straps in the layout and in the grid script
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest_supply [expr {max($highest_supply, [layer_number [$layer getName]])}]
      }
    }
  }
}
result supply_layers [expr {$highest_supply > 0 && $highest_supply <= [layer_number $top_supply_layer]}] \
  "supply wires up to M$highest_supply, $top_supply_layer allowed"

set pin_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [expr {max($pin_layer, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
}
result pin_layers [expr {$pin_layer <= [layer_number $top_layer]}] "pins up to M$pin_layer, $top_layer allowed"

# scan: trace each chain from its scan input through SI pins, buffers and
# inverters to its scan output
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "scan_in" && [[$inst getMaster] isBlock])} {
        lappend found [list inst $inst]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# synchronizer names are the RTL's, so both levels take them from the top's settings
set names [interp create -safe]
set handle [open flow/top/settings.tcl]
$names eval [read $handle]
close $handle
set skip_pattern [$names eval {set scan_skip_pattern}]
set sync_pattern [$names eval {set scan_sync_pattern}]
set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && ![regexp $skip_pattern [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops outside synchronizer first stages[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}]"

if {$level eq "top"} {
  set chains {0 clk 1 clk 2 clk 3 clk 4 apb_pclk}
} else {
  set chains {"" clk}
}
set on_chain [dict create]
foreach {chain clock} $chains {
  set suffix [expr {$chain eq "" ? "" : "\[$chain\]"}]
  set name "scan chain$suffix"
  set port [$block findBTerm scan_in$suffix]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result $name 0 "scan_in$suffix drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set banks {}
  set clocks [dict create]
  set last ""
  set ending ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors after [expr {$last eq "" ? "scan_in$suffix" : $last}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    set inst $object
    if {[dict exists $on_chain [$inst getName]]} {
      set ending "a loop or a second chain at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    set last [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getName]
      set out [$inst findITerm scan_out]
    } else {
      dict incr clocks [clock_port $inst]
      incr length
      set out [$inst findITerm QN]
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      set ending "nothing after $last"
      break
    }
  }
  set ok [expr {$ending eq "scan_out$suffix"}]
  set message "$length flops from scan_in$suffix to $ending"
  if {[dict keys $clocks] ne [list $clock]} {
    set ok 0
    append message ", clocks [dict keys $clocks] where $clock is due"
  }
  if {$level eq "top"} {
    set expected [expr {$chain < 4 ? [list u_bank$chain] : {}}]
    if {$banks ne $expected} {
      set ok 0
      append message ", partitions {$banks} where {$expected} is due"
    } elseif {$chain < 4} {
      append message " through u_bank$chain"
    }
  }
  if {$last ne "" && [regexp $sync_pattern $last]} {
    set ok 0
    append message ", ending on the synchronizer $last"
  }
  result $name $ok $message
}
set missing {}
dict for {name inst} $scan_flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
result scan_coverage [expr {[llength $missing] == 0}] \
  "[llength $missing] scan flops on no chain[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"

# partition: utilization and its spine edge
if {$level eq "bank"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  set target [dict get $targets bank_utilization]
  set tolerance [dict get $targets utilization_tolerance]
  result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of the core (cells, taps and macros), %.0f%% +- %.0f points due" \
      [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]

  set die [$block getDieArea]
  set off_edge {}
  set sum_y 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    lassign [centre $box] x y
    if {[$box xMax] != [$die xMax]} {
      lappend off_edge [$bterm getName]
    }
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  result pin_edge [expr {$count > 0 && [llength $off_edge] == 0}] \
    "[llength $off_edge] of $count signal pins off the east edge[expr {[llength $off_edge] ? ", such as [lindex $off_edge 0]" : ""}]"
  result pin_end [expr {$count > 0 && $sum_y / $count < [$die yMax] / 2.0}] \
    [format "pins centred at %.1f um of %.1f, the end that faces the hub in R0" [um [expr {$sum_y / max($count, 1)}]] [um [$die yMax]]]

  finish
}

# top: outline and notch
set die [$block getDieArea]
set vector [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vector size]} {incr index} {
  lappend points [$vector get $index]
}
# the ring may repeat its first corner at the end
if {[llength $points] > 1 && [[lindex $points 0] getX] == [[lindex $points end] getX]
    && [[lindex $points 0] getY] == [[lindex $points end] getY]} {
  set points [lrange $points 0 end-1]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set notch_x ""
set notch_top ""
foreach point $points {
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y == [$die yMin]} {
    set notch_x $x
  }
  if {$y > [$die yMin] && $y < [$die yMax] && $x == [$die xMax]} {
    set notch_top $y
  }
}
if {[llength $points] != 6 || $notch_x eq "" || $notch_top eq ""} {
  result outline 0 "the die is not an L notched at its lower right ([llength $points] corners)"
  finish
}
set share_x [expr {([$die xMax] - $notch_x) / double([$die dx])}]
set share_y [expr {($notch_top - [$die yMin]) / double([$die dy])}]
lassign [dict get $targets notch_share_x] low_x high_x
lassign [dict get $targets notch_share_y] low_y high_y
result outline [expr {$share_x >= $low_x && $share_x <= $high_x && $share_y >= $low_y && $share_y <= $high_y}] \
  [format "die %.3f x %.3f um, notch %.1f%% of the width and %.1f%% of the height" \
    $die_width $die_height [expr {100 * $share_x}] [expr {100 * $share_y}]]

# nothing in the notch: cells, supply wires and pins
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x [$die yMin] [$die xMax] $notch_top]} {
    lappend inside [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [overlaps $shape $notch_x [$die yMin] [$die xMax] $notch_top]} {
        lappend inside "[$net getName] wire"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $notch_x [$die yMin] [$die xMax] $notch_top]} {
        lappend inside [$bterm getName]
      }
    }
  }
}
result notch [expr {[llength $inside] == 0}] \
  "[llength $inside] objects in the notch[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]"

# partitions: place, orientation and pins on the spine edge
set boxes [dict create]
set places {u_bank0 {R0 upper left} u_bank1 {MY upper right} u_bank2 {MX lower left} u_bank3 {R180 lower right}}
set middle_x [expr {[$die xMax] / 2.0}]
foreach {name place} $places {
  lassign $place orientation row column
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    result $name 0 "no partition instance"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name $box
  lassign [centre $box] x y
  set side [expr {$x < $middle_x ? "left" : "right"}]
  result ${name}_orientation [expr {[$inst getOrient] eq $orientation && $side eq $column}] \
    "[$inst getOrient] in the $side column, $orientation in the $column column due"
}
if {[dict size $boxes] != 4} {
  finish
}
lassign [centre [dict get $boxes u_bank0]] x0 y0
lassign [centre [dict get $boxes u_bank2]] x2 y2
lassign [centre [dict get $boxes u_bank1]] x1 y1
lassign [centre [dict get $boxes u_bank3]] x3 y3
result bank_rows [expr {$y0 > $y2 && $y1 > $y3}] "u_bank0 and u_bank1 above u_bank2 and u_bank3"
set spine_left [[dict get $boxes u_bank0] xMax]
set spine_right [[dict get $boxes u_bank1] xMin]
set middle_y [expr {([[dict get $boxes u_bank0] yMin] + [[dict get $boxes u_bank2] yMax]) / 2.0}]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  set box [dict get $boxes $name]
  set edge [expr {[$box xMax] <= $spine_left ? [$box xMax] : [$box xMin]}]
  set off 0
  set total 0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    if {abs($x - $edge) > $dbu} {
      incr off
    }
    set sum_y [expr {$sum_y + $y}]
    incr total
  }
  set mean_y [expr {$sum_y / max($total, 1)}]
  lassign [centre $box] x y
  set toward [expr {abs($mean_y - $middle_y) < abs($y - $middle_y)}]
  result ${name}_pins [expr {$total > 0 && $off == 0 && $toward}] \
    [format "%d of %d signal pins off the spine edge, pins centred %.1f um from the die's middle row and the partition %.1f um" \
      $off $total [um [expr {abs($mean_y - $middle_y)}]] [um [expr {abs($y - $middle_y)}]]]
}

# every pin of every copy on one of the top's tracks of its layer; the mirrored copies'
# pins land there only if the top's tracks follow them, so this is judged here, not in the partition
foreach layer_name {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  foreach track [$grid getGridY] {
    set on_track($layer_name,$track) 1
  }
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set off_track {}
  set total 0
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer_name [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$layer_name ni {M4 M6}} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![info exists on_track($layer_name,$y)]} {
      lappend off_track [$mterm getName]
    }
    incr total
  }
  result ${name}_pin_tracks [expr {$total > 0 && [llength $off_track] == 0}] \
    "[llength $off_track] of $total M4 and M6 pins off the top's tracks[expr {[llength $off_track] ? ", such as [lindex $off_track 0]" : ""}]"
}

# channels
set channel_max [dict get $targets channel_max]
set tolerance [dict get $targets gap_tolerance]
set column_gap [$settings eval {set column_gap}]
set dram_channel [$settings eval {set dram_channel}]
foreach {name upper lower} {column_gap_left u_bank0 u_bank2 column_gap_right u_bank1 u_bank3} {
  set gap [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
  result $name [expr {$gap <= $channel_max && abs($gap - $column_gap) <= $tolerance}] \
    [format "%.3f um, %.1f um +- %.1f and at most %.1f due" $gap $column_gap $tolerance $channel_max]
}
set box3 [dict get $boxes u_bank3]
set channel [um [expr {[$box3 yMin] - $notch_top}]]
result dram_channel [expr {$channel <= $channel_max && $channel >= $dram_channel - $tolerance}] \
  [format "%.3f um between the notch and u_bank3, at least %.1f and at most %.1f due" \
    $channel [expr {$dram_channel - $tolerance}] $channel_max]
result bank3_over_notch [expr {abs([$box3 xMin] - $notch_x) <= 2 * $dbu && [$box3 xMax] <= [$die xMax]}] \
  [format "u_bank3 from x %.3f um, notch from x %.3f um" [um [$box3 xMin]] [um $notch_x]]

# plain channels hold no cell
set blocked {}
set gaps [list \
  [list [[dict get $boxes u_bank2] xMin] [[dict get $boxes u_bank2] yMax] [[dict get $boxes u_bank2] xMax] [[dict get $boxes u_bank0] yMin]] \
  [list [[dict get $boxes u_bank3] xMin] [[dict get $boxes u_bank3] yMax] [[dict get $boxes u_bank3] xMax] [[dict get $boxes u_bank1] yMin]] \
  [list [$box3 xMin] $notch_top [$die xMax] [$box3 yMin]]]
foreach inst [$block getInsts] {
  foreach gap $gaps {
    if {[overlaps [$inst getBBox] {*}$gap]} {
      lappend blocked [$inst getName]
    }
  }
}
result channels_clear [expr {[llength $blocked] == 0}] \
  "[llength $blocked] cells in the column gaps and the dram channel[expr {[llength $blocked] ? ", such as [lindex $blocked 0]" : ""}]"

# pins by interface
set lower_bottom [expr {min([[dict get $boxes u_bank2] yMin], [$box3 yMin])}]
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  lassign [centre $box] x y
  if {[regexp {^(host|cpu)_} $name -> group]} {
    set ok [expr {[$box yMax] == [$die yMax]}]
    set due "the top edge"
  } elseif {[regexp {^(nand0|nand1|ldpc)_} $name -> group]} {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $notch_x}]
    set due "the bottom edge left of the notch"
  } elseif {[regexp {^(dram)_} $name -> group]} {
    set ok [expr {[$box yMin] == $notch_top && [$box xMin] >= [$box3 xMin] && [$box xMax] <= [$box3 xMax]}]
    set due "the notch's top edge under u_bank3"
  } elseif {[regexp {^(apb_|scan_|clk$|rst_n$)} $name -> group]} {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $lower_bottom}]
    set due "the left edge below the partitions"
    set group left
  } else {
    set group other
    set ok 0
    set due "an edge of its own, which the plan does not give"
  }
  dict lappend edges $group [list $name $ok $due]
}
dict for {group pins} $edges {
  set wrong {}
  foreach pin $pins {
    lassign $pin name ok due
    if {!$ok} {
      lappend wrong $name
    }
  }
  result pins_$group [expr {[llength $wrong] == 0}] \
    "[llength $pins] pins on $due[expr {[llength $wrong] ? ", [llength $wrong] elsewhere such as [lindex $wrong 0]" : ""}]"
}

finish
