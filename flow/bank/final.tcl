source flow/bank/settings.tcl
set previous 13_fill.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/bank/open.tcl

# database, DEF and netlist go out before extraction, which drops the router's patches
set views $::env(BANK_DIR)/views
file mkdir $views
write_db $::env(BANK_DIR)/final.odb
write_def $::env(BANK_DIR)/final.def
set fill {}
foreach flavour {R L SL} {
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fill TAPCELL_ASAP7_75t_R] $views/xbar_bank.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/xbar_bank.spef
read_spef $views/xbar_bank.spef
read_constraints
read_spef $views/xbar_bank.spef

# reports
set reports $::env(BANK_DIR)/reports
set report [open $reports/final.txt w]
foreach corner $corners {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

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
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    incr flavours($flavour)
  }
}
puts $report [format "%d cells without taps and fill, cell area %.1f um2 with taps, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% of the core (cells, taps and macros)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "threshold flavours: RVT %d, LVT %d, SLVT %d (%.1f%%)" $flavours(R) $flavours(L) $flavours(SL) \
  [expr {100.0 * $flavours(SL) / $cells}]]
close $report

report_clock_skew -digits 1 > $reports/final_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
