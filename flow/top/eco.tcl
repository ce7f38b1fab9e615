source flow/top/settings.tcl
source flow/top/reports.tcl
set previous 10_detail_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports $::env(XBAR_DIR)/reports

# Repairs on the extracted wires; the router then mends the nets they touched.
# The hold margin is smaller than before the route, since the wires are now
# extracted: every ps of hold padding on the inputs that pop the output FIFOs
# costs two and a half at the slow corner, where those paths are short.
set eco_hold_margin 3
proc repair_round {round} {
  global rules reports setup_margin eco_hold_margin detail_max_displacement signal_layers
  extract_parasitics -for_timing -ext_model_file $rules
  report_stage 11_eco_before_$round
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement $detail_max_displacement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc_$round.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
}

# The first round mends most of what extraction shows; the second takes the
# ends that its own buffers and detours moved.
repair_round 1
repair_round 2

extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_eco

write_db $::env(XBAR_DIR)/11_eco.odb
