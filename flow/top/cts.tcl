source flow/top/settings.tcl
source flow/top/reports.tcl
set previous 7_detail_place.odb
set corners {slow fast}
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder puts macros on a tree of their own, which clocked the
# reorder macros well before the registers around them. Their read clock pins
# and write clock gates leave the net for the build and are hung on the
# register tree after it.
set rob_macros {}
set rob_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $rob_master} {
    set gate [[[[$inst findITerm wclk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] has no write clock gate"
    }
    lappend rob_macros $inst
    lappend rob_gates $gate
    [$inst findITerm rclk] disconnect
    [$gate findITerm CLK] disconnect
  }
}

# The partitions stay on the tree, which balances their clock pins against
# the registers with the insertion delay that their timing views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# leaf buffers of clk: buffers that drive scan flops, reached from the port through buffers alone
proc from_port_through_buffers {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [from_port_through_buffers [[$inst findITerm A] getNet] $scan_core_clock]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no leaf buffer of $scan_core_clock found"
}

# Each reorder macro gets a buffer of its own beside its read clock pin, fed
# from the net that feeds the nearest leaf, so that it sits at the leaves'
# depth. Its write clock gate is fed from the same net and placed beside it.
set db [ord::get_db]
set index 0
foreach macro $rob_macros gate $rob_gates {
  set pin_box [[$macro findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set macro_box [$macro getBBox]
  set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - round(1.0 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $rob_clock_buffer] rob_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block rob_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm rclk] connect $net

  set write_box [[$macro findITerm wclk] getBBox]
  $gate swapMaster [$db findMaster $rob_gate_cell]
  $gate setLocation $x [expr {([$write_box yMin] + [$write_box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  incr index
}
# The lower partitions stand nearest the clock pin, and the tree clocked them
# about 27 ps before the top's registers at the slow corner, which took that
# much from their return lanes' hold budget. A buffer just outside each one's
# clock pin brings them level with the top.
foreach name $delayed_partitions {
  set partition [$block findInst $name]
  set pin [$partition findITerm clk]
  set pin_box [$pin getBBox]
  set partition_box [$partition getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set clearance [expr {round(2.0 * $dbu)}]
  if {$x - [$partition_box xMin] < $clearance} {
    set x [expr {[$partition_box xMin] - $clearance}]
  } elseif {[$partition_box xMax] - $x < $clearance} {
    set x [expr {[$partition_box xMax] + $clearance}]
  } elseif {$y - [$partition_box yMin] < $clearance} {
    set y [expr {[$partition_box yMin] - $clearance}]
  } else {
    set y [expr {[$partition_box yMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $partition_delay_buffer] ${name}_clock_delay]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
global_connect
detailed_placement -max_displacement $detail_max_displacement

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_stage 8_cts_before_repair

# Repairs run with scan_en free, so that the shift paths from one scan flop
# to the next get hold buffers too; func holds it at 0 again afterwards.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
report_stage 8_cts

write_db $::env(XBAR_DIR)/8_cts.odb
