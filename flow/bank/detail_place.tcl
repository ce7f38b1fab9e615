source flow/bank/settings.tcl
set previous 6_scan_stitch.odb
source flow/bank/open.tcl

# port buffers, then repair of slew and load. scan_en is held by case analysis, which port
# buffering passes over and repair leaves with all its loads, so it gets its buffer here and its
# case is lifted while repair builds its tree; the flow runs in func, where the case is 0.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell $port_buffer -buffer_name scan_en_buffer
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
improve_placement

# setup repair at the slow corner in RVT and LVT, after a look at the legal placement without it.
# SLVT stays barred here: at ideal clocks a small miss does not yet show where it is needed.
estimate_parasitics -placement
set unrepaired [list [worst_slack -max] [total_negative_slack -max]]
set reports $::env(BANK_DIR)/reports
report_checks -path_delay max -format end -group_path_count 50 -digits 1 > $reports/7_detail_place_unrepaired.txt
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report [open $reports/7_detail_place.txt w]
puts $report [format "setup at SS before repair: WNS %.1f ps, TNS %.1f ps" {*}$unrepaired]
puts $report [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    incr flavours($flavour)
  }
}
puts $report [format "%d cells without taps, cell area %.1f um2 with taps, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% of the core (cells, taps and macros)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "threshold flavours: RVT %d, LVT %d, SLVT %d (%.1f%%)" $flavours(R) $flavours(L) $flavours(SL) \
  [expr {100.0 * $flavours(SL) / $cells}]]
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_detail_place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/7_detail_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_place_electrical.txt
check_setup -verbose > $reports/7_detail_place_constraints.txt

write_db $::env(BANK_DIR)/7_detail_place.odb
write_def $::env(BANK_DIR)/7_detail_place.def
