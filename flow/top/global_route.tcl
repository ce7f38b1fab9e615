source flow/top/settings.tcl
source flow/top/reports.tcl
set previous 8_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
foreach layer $pin_layers_horizontal {
  set_global_routing_layer_adjustment $layer $pin_layer_adjustment
}
set reports $::env(XBAR_DIR)/reports
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# repair on the routes, with the same free scan_en as after the tree
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage 9_global_route_before_repair
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $detail_max_displacement
check_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_after_repair.rpt

# The new buffers push lanes in the crowded spine onto detours, which cost the
# hub's lanes up to 60 ps in the first run, so setup is repaired once more on
# the final routes.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage 9_global_route_rerouted
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $detail_max_displacement
check_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

estimate_parasitics -global_routing
report_stage 9_global_route

write_db $::env(XBAR_DIR)/9_global_route.odb
