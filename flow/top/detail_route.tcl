source flow/top/settings.tcl
source flow/top/reports.tcl
set previous 9_global_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A via from M5 onto a reorder macro's 24 nm M4 pin overhangs it towards the
# macro's own supply stripes, 24 nm further in, and shorts. An obstruction on
# M5 over the pin edge leaves the router the planar way in on M4.
set m5 [[ord::get_db_tech] findLayer M5]
set band [expr {round($rob_pin_band * $dbu)}]
set track [[$block findTrackGrid $m5] getGridX]
set track_pitch [expr {[lindex $track 1] - [lindex $track 0]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $rob_master} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm rclk] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set edge [list [expr {[$box xMin] - $track_pitch}] [expr {[$box xMin] + $band}]]
  } else {
    set edge [list [expr {[$box xMax] - $band}] [expr {[$box xMax] + $track_pitch}]]
  }
  odb::dbObstruction_create $block $m5 [lindex $edge 0] [$box yMin] [lindex $edge 1] [$box yMax]
}

# The outline's own obstructions over the notch reach its edge, on which the
# dram pins stand, so on the vertical layers they are cut back as the
# floorplan's are.
set die_right [[$block getDieArea] xMax]
set notch [list]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [$box yMin] == 0 && [$box xMax] == $die_right} {
    lappend notch $obstruction
  }
}
set notch_top 0
foreach obstruction $notch {
  set notch_top [expr {max($notch_top, [[$obstruction getBBox] yMax])}]
}
set cut_top [expr {$notch_top - round($notch_clearance * $dbu)}]
foreach obstruction $notch {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$box yMax] > $cut_top} {
    set corners [list [$box xMin] 0 [$box xMax] $cut_top]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
  }
}

set reports $::env(XBAR_DIR)/reports
detailed_route -output_drc $reports/10_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1

# the kit's LEF has no antenna rules, so this is a count of nothing unless that changes
check_antennas -report_file $reports/10_antenna.rpt

write_db $::env(XBAR_DIR)/10_detail_route.odb
