source flow/top/settings.tcl
set previous 6_scan_stitch.odb
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# scan_en reaches every flop but, held by case analysis, would keep all its
# loads in repair. The case is lifted for the repair and set again for func,
# the mode that the flow runs in. The kit's Liberty sets no fanout limit, so
# one is given, which also buffers the wide selects of the hub.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design

# Setup repair after the tree took the buffers off some input ports, which
# must meet a buffer first. The port nets are kept as they are from here on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction != inout"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $detail_max_displacement
check_placement

# placed timing at the slow corner, before the clock tree
estimate_parasitics -placement
set reports $::env(XBAR_DIR)/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $reports/7_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/7_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.txt
report_worst_slack -max -digits 1 > $reports/7_summary.txt
report_tns -digits 1 >> $reports/7_summary.txt
report_worst_slack -min -digits 1 >> $reports/7_summary.txt

# use of the rows, which leave out partitions, macros with their halos and channels
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set summary [open $reports/7_summary.txt a]
puts $summary [format "%d cells with taps, %.1f um2, %.1f%% of %.1f um2 of rows" $cells \
  [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}] [expr {$row_area / $dbu / $dbu}]]
close $summary

write_db $::env(XBAR_DIR)/7_detail_place.odb
write_def $::env(XBAR_DIR)/7_detail_place.def
