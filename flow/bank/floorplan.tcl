source flow/bank/settings.tcl
set previous 1_synth.v
source flow/bank/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area from the netlist, each flop at the size of the scan twin it gets after the floorplan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 4} {
  error "floorplan: expected the four bank macros, found [llength $macros]"
}

# a buffer on every signal port but the clock comes on top
set buffer [$db findMaster $port_buffer]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    incr ports
  }
}
set cell_area [expr {$cell_area + $ports * double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

# outline: the height holds two macros stacked, and the width is release 1.1's, which gave the
# target utilization once the cells had grown by routing
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {$die_height - 2 * $core_margin}]
set needed_width [expr {($cell_area + $macro_area) * $routed_growth / $target_utilization / $core_height}]
set needed_width [expr {ceil($needed_width / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
if {$needed_width > $core_width + 0.001} {
  error [format "floorplan: the cells need a core %.3f um wide, the outline gives %.3f" $needed_width $core_width]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_TCL)

# bank macros: two columns at the edge away from the spine, the outer one flipped so that both
# pin edges face the bank-logic channel between them
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_top [expr {$die_height - $core_margin}]

# macro origins on a 2.16 um step, which is whole rows and whole M4 tracks, so the pins sit on tracks
set outer_x [expr {ceil($core_margin / $site_width) * $site_width}]
set inner_x [expr {ceil(($outer_x + $macro_width + $channel_width) / $site_width) * $site_width}]
set upper_y [expr {floor(($core_top - $macro_height) / $macro_step) * $macro_step}]
set lower_y [expr {$upper_y - ceil($macro_height / $macro_step) * $macro_step}]
foreach inst $macros x [list $inner_x $inner_x $outer_x $outer_x] y [list $lower_y $upper_y $lower_y $upper_y] \
    orientation {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# rows around the macros are cut with a halo, then taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pin order: the take path's pins at the end nearest the hub, then each port's request and return
# bits together, with the clock, reset and scan pins in the middle
set order {}
for {set port 0} {$port < 6} {incr port} {
  lappend order "ret_valid\[$port\]" "ret_take\[$port\]"
}
set port_fields {weight 4 req_valid 1 req_write 1 req_bank 2 req_row 8 req_shared 1 req_rob 7 req_data 128
  ret_write 1 ret_bank 2 ret_shared 1 ret_rob 7 ret_data 128}
for {set port 0} {$port < 6} {incr port} {
  if {$port == 3} {
    lappend order clk rst_n scan_en scan_in scan_out
  }
  foreach {bus width} $port_fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend order "$bus\[[expr {$port * $width + $bit}]\]"
    }
  }
}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend signal_pins [$bterm getName]
  }
}
if {[lsort $order] ne [lsort $signal_pins]} {
  error "floorplan: the pin order does not match the ports of the netlist"
}

# pin places on the spine edge (the right edge in R0) from its lower end: every second track of M4
# and M6, merged upward, leaving out the M6 tracks under the grid's M6 straps
set m6_pitch [dict get $m6_strap pitch]
set m6_width [dict get $m6_strap width]
# pdngen centres the first strap on the offset
set band_start [expr {$core_margin + [dict get $m6_strap offset] - $m6_width / 2}]
set band_end [expr {2 * $m6_width + [dict get $m6_strap spacing] + $pin_clearance}]
set slots {}
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set index 0
  foreach track [$grid getGridY] {
    set y [expr {double($track) / $dbu}]
    if {$y < $pin_start || $y > $core_top || [incr index] % $pin_track_step != 1} {
      continue
    }
    set phase [expr {fmod($y - $band_start, $m6_pitch)}]
    if {$layer eq "M6" && ($phase <= $band_end || $phase >= $m6_pitch - $pin_clearance)} {
      continue
    }
    lappend slots [list $y $layer]
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $order]} {
  error "floorplan: [llength $order] pins need more of the spine edge"
}
foreach pin $order slot [lrange $slots 0 [expr {[llength $order] - 1}]] {
  lassign $slot y layer
  place_pin -pin_name $pin -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# report
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(BANK_DIR)/reports/2_floorplan.txt w]
puts $report [format "die %.3f x %.2f um, core %.3f x %.2f um, %.3f um wide at the target utilization" \
  $die_width $die_height $core_width $core_height $needed_width]
puts $report [format "cells %.1f um2 with scan twins and %d port buffers, macros %.1f um2, taps %.1f um2" \
  $cell_area $ports $macro_area $tap_area]
puts $report [format "utilization %.1f%% without taps, %.1f%% with them" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report [format "macro columns at x %.3f (MY) and %.3f (R0), rows at y %.3f and %.3f" $outer_x $inner_x $lower_y $upper_y]
puts $report [format "%d pins from y %.3f to %.3f on the right edge" [llength $order] \
  [lindex $slots 0 0] [lindex $slots [expr {[llength $order] - 1}] 0]]
close $report

write_db $::env(BANK_DIR)/2_floorplan.odb
