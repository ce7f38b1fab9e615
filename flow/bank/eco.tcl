source flow/bank/settings.tcl
set previous 10_detail_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/bank/open.tcl
free_slvt

set reports $::env(BANK_DIR)/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top

# the timer sees an extraction only once it is read back from a SPEF
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(BANK_DIR)/11_eco_before.spef
read_spef $::env(BANK_DIR)/11_eco_before.spef
read_constraints
read_spef $::env(BANK_DIR)/11_eco_before.spef

proc slacks {corners} {
  set figures {}
  foreach corner $corners {
    lappend figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $figures
}

# nothing to mend: the routed database passes as it is
set before [slacks $corners]
set misses 0
foreach {setup hold} $before {
  if {$setup < 0 || $hold < $hold_margin / 2.0} {
    incr misses
  }
}
# slew and capacitance with the scan_en case lifted, since the clock tree stage adds gate copies
# on that net after placement buffered it
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]

set report [open $reports/11_eco.txt w]
puts $report [format "before: setup and hold at %s: %s" $corners [lmap slack $before {format %.1f $slack}]]
puts $report "before: $electrical slew and capacitance violations"
if {$misses == 0 && $electrical == 0} {
  puts $report "no repair needed"
  close $report
  write_db $::env(BANK_DIR)/11_eco.odb
  exit
}

# cells and connections before the repair, to find the nets that it touches
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Repair on the extracted wires, then legal places for new and resized cells. The scan_en tree
# is repaired with its case lifted, as at placement. Setup aims 5 ps past zero for the sign-off's
# own extraction, and hold keeps half the margin of the earlier stages, so that only ends that
# the routes took below it get buffers.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
detailed_placement

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/11_eco_drc.rpt -verbose 1

write_db $::env(BANK_DIR)/11_eco.odb

extract_parasitics -ext_model_file $rules
write_spef $::env(BANK_DIR)/11_eco.spef
read_spef $::env(BANK_DIR)/11_eco.spef
read_constraints
read_spef $::env(BANK_DIR)/11_eco.spef
set after [slacks $corners]
puts $report "[dict size $touched] nets routed again"
puts $report [format "after: setup and hold at %s: %s" $corners [lmap slack $after {format %.1f $slack}]]
close $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/11_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/11_eco_hold.txt
