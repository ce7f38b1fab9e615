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
  read_constraints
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

# Hold buffers from the tree stage stay on the stems of the response-ready
# inputs, whose paths pop the output FIFOs, even where the extracted wires
# leave them 20 ps of hold slack and the setup paths through them under the
# margin. On each such setup path the hold buffer with the most hold slack
# through it comes out, if that slack covers twice its own delay, and a last
# repair round mends what the removal moved.
proc hold_buffers_to_trim {} {
  global setup_margin eco_hold_margin
  set trimmed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin -corner slow] {
    set best ""
    set best_slack 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![string match hold*/Y $name]} {
        continue
      }
      set inst [file dirname $name]
      if {[lsearch -exact $trimmed $inst] >= 0} {
        set best ""
        break
      }
      set hold_path [find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner fast]
      set arrivals {}
      foreach hold_point [get_property $hold_path points] {
        set hold_pin [get_full_name [get_property $hold_point pin]]
        if {$hold_pin eq "$inst/A" || $hold_pin eq "$inst/Y"} {
          lappend arrivals [get_property $hold_point arrival]
        }
      }
      if {[llength $arrivals] != 2} {
        continue
      }
      set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
      set slack [get_property $hold_path slack]
      if {$slack >= $eco_hold_margin + 2 * $delay && $slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      lappend trimmed $best
    }
  }
  return $trimmed
}

extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
set trimmed [hold_buffers_to_trim]
puts "hold buffers trimmed: [llength $trimmed] ($trimmed)"
if {[llength $trimmed] > 0} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc_trim.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  repair_round 3
}

extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_eco

write_db $::env(XBAR_DIR)/11_eco.odb
