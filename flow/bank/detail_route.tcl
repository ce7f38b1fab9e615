source flow/bank/settings.tcl
set previous 9_global_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/bank/open.tcl

set reports $::env(BANK_DIR)/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/10_detail_route_drc.rpt -verbose 1

# the database goes out before extraction, which drops the router's patches
write_db $::env(BANK_DIR)/10_detail_route.odb

# markers left by the router
set markers 0
set drc [open $reports/10_detail_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $drc

# Timing on the extracted wires at both corners. The timer sees the extraction only once it is
# read back from a SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BANK_DIR)/10_detail_route.spef
read_spef $::env(BANK_DIR)/10_detail_route.spef
read_constraints
read_spef $::env(BANK_DIR)/10_detail_route.spef
set report [open $reports/10_detail_route.txt w]
puts $report "router markers: $markers"
foreach corner $corners {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_wire_length -detailed_route -summary > $reports/10_detail_route_wires.txt
report_clock_skew -digits 1 > $reports/10_detail_route_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_detail_route_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_detail_route_hold.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/10_detail_route_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_detail_route_electrical.txt
