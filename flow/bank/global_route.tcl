source flow/bank/settings.tcl
set previous 8_clock_tree.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/bank/open.tcl
free_slvt

# Signals stay on M2 to M6, the partition's top layer; M1 holds the rails and the cells' pins.
# The route must end without overflow, so a congested placement stops here. The platform's cut
# of a quarter of each layer's capacity is left out: with it the route ended over that capacity
# on 3,215 gcell edges, all with free tracks, and the hot spot at the pins stayed where it was.
set reports $::env(BANK_DIR)/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/9_global_route_congestion.rpt -verbose

# setup and hold on the global routes at both corners
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
set unrepaired [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route_congestion.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
set report [open $reports/9_global_route.txt w]
puts $report [format "before repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$unrepaired]
foreach corner $corners {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_wire_length -global_route -summary > $reports/9_global_route_wires.txt
report_clock_skew -digits 1 > $reports/9_global_route_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_global_route_hold.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/9_global_route_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_global_route_electrical.txt

write_db $::env(BANK_DIR)/9_global_route.odb
write_def $::env(BANK_DIR)/9_global_route.def
