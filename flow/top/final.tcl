source flow/top/settings.tcl
source flow/top/reports.tcl
set previous 12_fill.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl

# The extraction drops the router's patches, so the layout is written first.
set final $::env(XBAR_DIR)/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [get_lib_cells */FILLER*] $final.v

# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
  read_spef -corner $corner $final.spef
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner $final.spef
}
report_stage final

# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $::env(XBAR_DIR)/reports/final_grid_$net.txt
}
