# Lengths are in microns. Edges are counted in whole sites and rows from the
# core's corner, so partitions and channels line up with the placement rows.

proc floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster $bank_master]
if {$bank eq "NULL"} {
  error "no abstract of $bank_master is loaded"
}
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set rob [[ord::get_db] findMaster $rob_master]
if {$rob eq "NULL"} {
  error "no abstract of $rob_master is loaded"
}
set rob_width [expr {[$rob getWidth] / double($dbu)}]
set rob_height [expr {[$rob getHeight] / double($dbu)}]

# columns
set core_x0 $edge_margin
set core_y0 $edge_margin
set left_x $core_x0
set right_x [expr {$core_x0 + [floor_to [expr {$bank_width + $spine_width}] $site_width]}]
set spine_left [expr {$left_x + $bank_width}]
set spine_right $right_x
set die_width [expr {$right_x + $bank_width + $edge_margin}]
set core_right [expr {$die_width - $edge_margin}]

# rows: the notch takes a quarter of the die's height
set upper_need [expr {2 * $bank_height + $column_gap + $dram_channel + $edge_margin}]
set notch_height [floor_to [expr {$upper_need * $notch_share_y / (1.0 - $notch_share_y)}] $row_height]
set lower_y [expr {$notch_height + [floor_to $dram_channel $row_height]}]
set upper_y [expr {$core_y0 + [floor_to [expr {$lower_y + $bank_height + $column_gap - $core_y0}] $row_height]}]
set core_top [expr {$core_y0 + [ceil_to [expr {$upper_y + $bank_height - $core_y0}] $row_height]}]
set die_height [expr {$core_top + $edge_margin}]

# the notch lies under u_bank3's column
set notch_x $right_x
set notch_width [expr {$die_width - $notch_x}]
set core_notch_x [expr {$notch_x - $edge_margin}]
set core_notch_y [expr {$notch_height + $edge_margin}]

set die_polygon [list 0 0 $notch_x 0 $notch_x $notch_height $die_width $notch_height \
  $die_width $die_height 0 $die_height]
set core_polygon [list $core_x0 $core_y0 $core_notch_x $core_y0 $core_notch_x $core_notch_y \
  $core_right $core_notch_y $core_right $core_top $core_x0 $core_top]

# The partition's M4 and M6 pins must stay on the top's tracks in every
# orientation. M4 keeps the kit's offset, and the M6 offset follows the
# partition's own pins, so that unmirrored copies can always be aligned.
proc pin_centre_y {master layer_name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return ""
}
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m4_offset [expr {round(0.012 * $dbu)}]
set bank_m4 [pin_centre_y $bank M4]
set bank_m6 [pin_centre_y $bank M6]
if {$bank_m4 ne "" && $bank_m6 ne ""} {
  set m6_offset [expr {($m4_offset + $bank_m6 - $bank_m4) % $m6_pitch}]
} else {
  set m6_offset [expr {round(0.016 * $dbu)}]
}

# A copy mirrored about x has both layers on track only if its M4 and M6 pin
# centres differ by a multiple of 8 nm. Where they don't, the lower row's M4
# tracks take their own phase, which puts the mirrored copies' M4 pins on
# track as well; the phases change in the column gap.
if {$bank_m4 ne "" && $bank_m6 ne ""} {
  set m4_offset_lower [expr {$m4_offset + (2 * ($bank_m6 - $bank_m4)) % 16}]
} else {
  set m4_offset_lower $m4_offset
}

# partitions: name, lower-left corner of the placed outline, orientation
set bank_places [list \
  u_bank0 [list $left_x $upper_y] R0 \
  u_bank1 [list $right_x $upper_y] MY \
  u_bank2 [list $left_x $lower_y] MX \
  u_bank3 [list $right_x $lower_y] R180]

# port stations: pin stretch on its edge {edge from to}, reorder macros {x y orientation}
set spine_middle_x [expr {($spine_left + $spine_right) / 2.0}]
set station_width [expr {2 * $rob_width + $station_logic_width}]
set rob_top_y [expr {$core_top - $rob_height - 0.05}]
set rob_pitch_y [expr {$rob_height + $macro_halo}]

set dram_rob_x [expr {$core_notch_x - $rob_width}]
set station_pitch [expr {$station_width + 3 * $macro_halo}]
set ldpc_centre [expr {$dram_rob_x - 4 * $macro_halo - $station_width / 2.0}]
set station_centres [dict create \
  nand0 [expr {$ldpc_centre - 2 * $station_pitch}] \
  nand1 [expr {$ldpc_centre - $station_pitch}] \
  ldpc $ldpc_centre]

set pin_stretches [dict create \
  host [list top $spine_left $spine_middle_x] \
  cpu [list top $spine_middle_x $spine_right] \
  dram [list notch $notch_x [expr {$notch_x + $dram_pin_share * $notch_width}]] \
  left [list left [expr {$core_y0 + $left_pin_margin}] [expr {$lower_y - $left_pin_margin}]]]
foreach station {nand0 nand1 ldpc} {
  set centre [dict get $station_centres $station]
  set half [expr {$station_logic_width / 2.0 - $macro_halo}]
  dict set pin_stretches $station [list bottom [expr {$centre - $half}] [expr {$centre + $half}]]
}

set rob_places [dict create]
dict set rob_places u_host [list \
  [list [expr {$spine_left + $macro_halo}] $rob_top_y MY] \
  [list [expr {$spine_left + $macro_halo}] [expr {$rob_top_y - $rob_pitch_y}] MY]]
dict set rob_places u_cpu [list \
  [list [expr {$spine_right - $macro_halo - $rob_width}] $rob_top_y R0] \
  [list [expr {$spine_right - $macro_halo - $rob_width}] [expr {$rob_top_y - $rob_pitch_y}] R0]]
foreach station {nand0 nand1 ldpc} {
  set centre [dict get $station_centres $station]
  dict set rob_places u_$station [list \
    [list [expr {$centre - $station_width / 2.0}] $core_y0 MY] \
    [list [expr {$centre + $station_width / 2.0 - $rob_width}] $core_y0 R0]]
}
dict set rob_places u_dram [list \
  [list $dram_rob_x $core_y0 R0] \
  [list $dram_rob_x [expr {$core_y0 + $rob_pitch_y}] R0]]
