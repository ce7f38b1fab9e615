source flow/bank/settings.tcl
set previous 7_detail_place.odb
set corners {slow fast}
source flow/bank/open.tcl

set_wire_rc -clock -layer $clock_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates whose registers spread over the partition are split into copies, each gating a
# group of nearby registers. One gate for a whole slot sits under a deep branch of its own and is
# clocked about 250 ps before its registers, which leaves its enable no time after the pins.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set macro_gates 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
      if {[[$iterm getInst] isBlock]} {
        set macro_pin $iterm
      }
    }
  }

  # An SRAM's gate drives its clock pin alone, so it sits by the pin, outside the halo.
  if {$macro_pin ne ""} {
    if {[llength $sinks] != 1} {
      error "clock_tree: gate [$gate getName] drives an SRAM and other sinks"
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    set macro_box [[$macro_pin getInst] getBBox]
    set pin_box [$macro_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clearance [expr {round(([lindex $macro_halo 0] + 1.0) * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $clearance - round(1.0 * $dbu)}]
    } else {
      set x [expr {[$macro_box xMax] + $clearance}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    incr macro_gates
    continue
  }

  # halve the groups across their longer side until each is small and near
  set groups [list $sinks]
  set done {}
  while {[llength $groups] > 0} {
    set groups [lassign $groups group]
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $group] <= 2 || ([llength $group] <= $gated_sinks && max($width, $height) <= $gated_span)} {
      lappend done $group
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }

  # the first group stays on the gate, each other gets a copy; every gate moves to the middle of its group
  set master [[ord::get_db] findMaster $gate_cell]
  $gate swapMaster $master
  set net $gated
  set copy $gate
  foreach group $done {
    if {$copy eq ""} {
      incr copies
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$copies"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
      $net setSigType CLOCK
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      [$copy findITerm GCLK] connect $net
    }
    set xs {}
    set ys {}
    foreach sink $group {
      lassign $sink x y iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $copy setPlacementStatus PLACED
    set copy ""
  }
}
puts "clock_tree: [llength $gates] clock gates, $macro_gates of them at SRAMs, $copies copies added"
global_connect
detailed_placement

# Each copy adds a load to the scan_en tree, which repair passes over while its case holds,
# so the case is lifted for it as at placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

clock_tree_synthesis -max_skew $clock_skew -max_slew $clock_slew

# port budgets against the built tree, then setup and hold at both corners
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
set reports $::env(BANK_DIR)/reports
report_clock_skew -digits 1 > $reports/8_clock_tree_skew.txt

# The tree builder hangs the SRAM clock pins on the register tree. Check that they are clocked
# with the registers, since an SRAM clocked late needs hold buffers on every input.
set report [open $reports/8_clock_tree_macros.txt w]
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  foreach pin [get_pins *u_macro/clk] {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
    regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late
    set offset [expr {($early + $late) / 2 - $mean}]
    puts $report [format "%s %s: %.1f ps from the registers' mean of %.1f ps" $corner [get_full_name $pin] $offset $mean]
    if {abs($offset) > $macro_clock_offset} {
      close $report
      error "clock_tree: [get_full_name $pin] is clocked [format %.1f $offset] ps from the registers at $corner"
    }
  }
}
close $report
set unrepaired [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# SLVT is free from here, where the misses that need it show with the tree in place
free_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report [open $reports/8_clock_tree.txt w]
puts $report [format "before repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$unrepaired]
foreach corner $corners {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_clock_skew -digits 1 >> $reports/8_clock_tree_skew.txt
report_cts -out_file $reports/8_clock_tree_cts.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/8_clock_tree_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/8_clock_tree_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_clock_tree_electrical.txt

write_db $::env(BANK_DIR)/8_clock_tree.odb
