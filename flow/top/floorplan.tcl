source flow/top/settings.tcl
set previous 1_synth.v
source flow/top/open.tcl
source flow/top/plan.tcl

# outline
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $::env(TRACKS_TCL)
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {$m6_offset / double($dbu)}] -y_pitch 0.064

# M4 in two phases, split in the gap between the rows of partitions
set m4_split [expr {round(($lower_y + $bank_height + $upper_y) / 2.0 * $dbu)}]
set m4_layer [[ord::get_db_tech] findLayer M4]
set m4_columns [[$block findTrackGrid $m4_layer] getGridX]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4_layer]
set m4_grid [odb::dbTrackGrid_create $block $m4_layer]
$m4_grid addGridPatternX [lindex $m4_columns 0] [llength $m4_columns] \
  [expr {[lindex $m4_columns 1] - [lindex $m4_columns 0]}]
set die_top [expr {round($die_height * $dbu)}]
set lower_count [expr {($m4_split - $m4_offset_lower) / $m4_pitch + 1}]
set last_lower [expr {$m4_offset_lower + ($lower_count - 1) * $m4_pitch}]
set upper_start [expr {$m4_offset + (($last_lower + 2 * $m4_pitch - $m4_offset - 1) / $m4_pitch) * $m4_pitch}]
$m4_grid addGridPatternY $m4_offset_lower $lower_count $m4_pitch
$m4_grid addGridPatternY $upper_start [expr {($die_top - $upper_start) / $m4_pitch}] $m4_pitch

proc m4_offset_at {y} {
  upvar #0 m4_split split m4_offset upper m4_offset_lower lower
  return [expr {$y < $split ? $lower : $upper}]
}

# The notch lies outside the die's outline. A blockage and obstructions on
# every routing layer over it also keep out tools that see only the die's box.
# On vertical layers they stop short of the edge: the dram pins stand on it,
# and an obstruction that touches them leaves the router no access.
set notch_box [list [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] \
  [expr {round($notch_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set box $notch_box
  if {[$layer getDirection] eq "VERTICAL"} {
    lset box 3 [expr {[lindex $box 3] - round($notch_clearance * $dbu)}]
  }
  odb::dbObstruction_create $block $layer {*}$box
}

# partitions
proc first_pin_on {inst layer_name} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return $iterm
        }
      }
    }
  }
  return ""
}

proc off_track {iterm offset pitch} {
  if {$iterm eq ""} {
    return 0
  }
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($centre - $offset) % $pitch}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 4} {
  error "expected four instances of $bank_master, found [llength $banks]"
}

# Each copy moves down by less than one common period of the M4 and M6
# tracks, to the place that puts its M6 pins on the top's tracks and its M4
# pins nearest to them. A mirrored copy can have both on track only if the
# partition's M4 and M6 pins lie on the same 8 nm grid.
set track_period [expr {$m4_pitch * $m6_pitch / 16}]
set warnings {}
foreach {name location orientation} $bank_places {
  if {$name ni $banks} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  set pin_m4 [first_pin_on $inst M4]
  set pin_m6 [first_pin_on $inst M6]
  lassign [$inst getLocation] x y
  set best ""
  set best_m4 ""
  for {set shift 0} {$shift < $track_period} {incr shift} {
    $inst setLocation $x [expr {$y - $shift}]
    if {[off_track $pin_m6 $m6_offset $m6_pitch] != 0} {
      continue
    }
    set m4_error [off_track $pin_m4 [m4_offset_at [lindex [$inst getLocation] 1]] $m4_pitch]
    set m4_error [expr {min($m4_error, $m4_pitch - $m4_error)}]
    if {$best eq "" || $m4_error < $best_m4} {
      set best $shift
      set best_m4 $m4_error
    }
  }
  if {$best eq ""} {
    error "no place near $location puts the M6 pins of $name on the top's tracks"
  }
  $inst setLocation $x [expr {$y - $best}]
  if {$best_m4 != 0} {
    lappend warnings "M4 pins of $name ($orientation) are $best_m4 nm off the top's tracks"
  }
}

# Every signal pin of a partition must land on the spine edge. The plan's
# orientations assume the abstract carries its pins on its east edge.
set pin_spans {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set spine_edge [expr {[$box xMin] < $spine_left * $dbu ? [$box xMax] : [$box xMin]}]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs(([$pin xMin] + [$pin xMax]) / 2 - $spine_edge) > $dbu} {
      error "pin [$iterm getName] of $name is off the spine edge; the partition's pins must be on its east edge"
    }
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  lappend pin_spans [format "%s pins on the spine edge from y %.3f to %.3f um" $name $low $high]
}

# reorder macros next to their stations
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $rob_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_[a-z0-9]+)\.u_rob_ram([01])\.} $name -> station index]} {
    error "reorder macro $name is outside the stations"
  }
  lassign [lindex [dict get $rob_places $station] $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channels as placed
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_bank0] b0_x0 b0_y0 b0_x1 b0_y1
lassign [box_of u_bank1] b1_x0 b1_y0 b1_x1 b1_y1
lassign [box_of u_bank2] b2_x0 b2_y0 b2_x1 b2_y1
lassign [box_of u_bank3] b3_x0 b3_y0 b3_x1 b3_y1
set notch_top [expr {round($notch_height * $dbu)}]
set channels [list \
  [list $b2_x0 $b2_y1 $b2_x1 $b0_y0] \
  [list $b3_x0 $b3_y1 $b3_x1 $b1_y0] \
  [list $b3_x0 $notch_top [expr {round($core_right * $dbu)}] $b3_y0]]

# Channels carry wires only: their rows are cut away before the taps go in,
# and placement blockages keep the global placer out of them.
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] start y
    set end [expr {$start + [$row getSiteCount] * $step}]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $start) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_left $site $start $y $orient HORIZONTAL $left $step
    }
    set right_start [expr {$start + (($x1 - $start + $step - 1) / $step) * $step}]
    set right [expr {($end - $right_start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_right $site $right_start $y $orient HORIZONTAL $right $step
    }
  }
}

foreach box $channels {
  cut_rows_under $box
  set region {}
  foreach value $box {
    lappend region [expr {$value / double($dbu)}]
  }
  create_blockage -region $region
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/top/pins.tcl

# report
set report [open $::env(XBAR_DIR)/reports/2_floorplan.txt w]
puts $report [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the width, %.1f%% of the height)" \
  $die_width $die_height $notch_width $notch_height [expr {100 * $notch_width / $die_width}] \
  [expr {100 * $notch_height / $die_height}]]
puts $report [format "partition %.3f x %.3f um, spine %.3f um" $bank_width $bank_height \
  [expr {($b1_x0 - $b0_x1) / double($dbu)}]]
puts $report [format "column gaps %.3f and %.3f um, dram channel %.3f um" \
  [expr {($b0_y0 - $b2_y1) / double($dbu)}] [expr {($b1_y0 - $b3_y1) / double($dbu)}] \
  [expr {($b3_y0 - $notch_top) / double($dbu)}]]
foreach line [concat $pin_spans $warnings] {
  puts $report $line
}
set macro_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_lines [format "%-28s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach line [lsort $macro_lines] {
  puts $report $line
}
close $report
foreach line $warnings {
  puts "warning: $line"
}

write_db $::env(XBAR_DIR)/2_floorplan.odb
