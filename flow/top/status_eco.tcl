source flow/top/settings.tcl
source flow/top/reports.tcl
set previous $::env(ECO_START)
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports $::env(XBAR_DIR)/reports
set db [ord::get_db]

# start figures
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_status_before

# Every start cell and net is locked: the placer moves only new cells, and
# the repairs may buffer and size only new nets and cells.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend start_nets [$net getName]
  }
}

# names as the netlists print them, without the escapes that the database keeps
proc plain {name} {
  return [string map {\\ ""} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [plain [$inst getName]] $inst
}
proc start_inst {name} {
  global start_insts
  if {![dict exists $start_insts $name]} {
    error "status eco: the start database has no $name"
  }
  return [dict get $start_insts $name]
}

source $::env(ECO_EDITS)

global_route -start_incremental

# new registers take their scan twin, but for a synchronizer's first stage
set added {}
set new_insts [dict create]
foreach entry $eco_registers {
  lassign $entry name master
  if {![regexp $scan_skip_pattern $name]} {
    regsub {^DFF(H|L)QN} $master {SDF\1} master
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "status eco: could not add $name ($master)"
  }
  lappend added $inst
  dict set new_insts $name $inst
}
foreach entry $eco_gates {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped eco_$name]]
  lappend added $inst
  dict set new_insts $name $inst
}

# data connections; clock pins wait for the placement
proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      lassign $args name pin
      set net [[[start_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "status eco: $name/$pin has no net"
      }
      return $net
    }
    default {
      error "status eco: no connection of kind $kind ($args)"
    }
  }
}

set clock_pins {}
foreach entry $eco_pins {
  set args [lassign $entry name pin kind]
  set inst [dict get $new_insts $name]
  if {$kind eq "clock"} {
    lappend clock_pins [list $inst $pin [lindex $args 0]]
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "status eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  $iterm connect [eco_net $kind {*}$args]
}

# changed registers keep their place and take the new data input
set old_nets {}
foreach entry $eco_changed {
  set args [lassign $entry name pin kind]
  set iterm [[start_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $kind {*}$args]
}

# An output that was a constant is driven by a port buffer from a tie cell;
# the buffer stays and takes the new logic.
set port_buffers {}
foreach entry $eco_ports {
  set args [lassign $entry port kind]
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "status eco: $port is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  lappend port_buffers $buffer
  lappend old_nets [$input getNet]
  $input disconnect
  $input connect [eco_net $kind {*}$args]
}

# start cells left with no load, from the old inputs back: only the changed read cone
set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    continue
  }
  set other_outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
      incr other_outputs
    }
  }
  if {$other_outputs > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [list [plain [$driver getName]] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# First places: each synchronizer beside the weight load's, each flop that
# drives an output beside that output's port buffer, each other flop at the
# mean of its data sources and each gate at the mean of its neighbours. The
# placer then takes the nearest free sites.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set status_sync_anchor {u_apb.u_running_sync.stage1$_DFF_P_}
set anchor [location [start_inst $status_sync_anchor]]
set place [dict create]
set anchored {}
foreach inst $added {
  dict set place [$inst getName] $anchor
  if {[regexp {_sync\.stage} [$inst getName]]} {
    lappend anchored [$inst getName]
  }
}
foreach buffer $port_buffers {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $added $driver] < 0} {
      error "status eco: no new flop drives the port buffer [$buffer getName]"
    }
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      dict set place [$driver getName] [location $buffer]
      lappend anchored [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc neighbours {inst} {
  set points {}
  set sequential [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {$sequential && [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$other isInputSignal] && ![string match eco_* [$net getName]]} {
        continue
      }
      lappend points [$other getInst]
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[$inst getName] in $anchored} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $place [$other getName]]} {
        lassign [dict get $place [$other getName]] other_x other_y
      } else {
        lassign [location $other] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# the placer moves new cells only
detailed_placement -max_displacement $detail_max_displacement

# Clock and scan enable come from the nearest start flop on the same clock
# with no clock gate ahead of it, so each new flop hangs on a leaf buffer.
proc ungated_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set references [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]} {
    set port [ungated_clock [$inst findITerm CLK]]
    if {$port ne ""} {
      dict lappend references $port $inst
    }
  }
}
proc nearest {candidates x y} {
  set best ""
  set best_distance ""
  foreach inst $candidates {
    lassign [location $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set clock_report {}
foreach entry $clock_pins {
  lassign $entry inst pin port
  lassign [location $inst] x y
  set reference [nearest [dict get $references $port] $x $y]
  [$inst findITerm $pin] connect [[$reference findITerm CLK] getNet]
  if {[$inst findITerm SE] ne "NULL"} {
    [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
  }
  lappend clock_report [list [plain [$inst getName]] [plain [$reference getName]] [[[$reference findITerm CLK] getNet] getName]]
}

# New scan flops of one module form a segment, which goes into a chain of
# their clock after the nearest start flop whose scan output goes on to
# another flop, so no chain gains an end and no chain ends on a synchronizer.
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}
set segments [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin port
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend segments [list $port [regsub {\.[^.]*$} [plain [$inst getName]] ""]] $inst
  }
}
set chain_report {}
dict for {key flops} $segments {
  lassign $key port module
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $flops]}]
    set y [expr {$y + $inst_y / [llength $flops]}]
  }
  set candidates {}
  foreach other [dict get $references $port] {
    if {[scan_input_on [[$other findITerm QN] getNet]] ne "" && ![regexp $scan_sync_pattern [$other getName]]} {
      lappend candidates $other
    }
  }
  set previous_flop [nearest $candidates $x $y]
  set link [[$previous_flop findITerm QN] getNet]
  set next [scan_input_on $link]

  # nearest neighbour order from the flop before the segment
  set order {}
  set here $previous_flop
  while {[llength $flops] > 0} {
    lassign [location $here] x y
    set here [nearest $flops $x $y]
    lappend order $here
    set flops [lsearch -all -inline -not -exact $flops $here]
  }
  $next disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $link
    }
  }
  $next connect $link
  set names {}
  foreach inst $order {
    lappend names [plain [$inst getName]]
  }
  lappend chain_report "[plain [$previous_flop getName]] -> [join $names { -> }] -> [plain [[$next getInst] getName]]"
}

# A start net that feeds new logic gains one buffer beside its driver, and the
# new loads hang on the buffer's net, which the repairs may work on.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach name $start_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![dict exists $start_status [[$iterm getInst] getName]]
              && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver eq ""} {
    error "status eco: start net $name has no driver"
  }
  incr buffered
  set buffer [odb::dbInst_create $block $buffer_master status_buffer_$buffered]
  set buffer_net [odb::dbNet_create $block status_buffer_net_$buffered]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  lassign [location [$driver getInst]] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
}
global_connect
detailed_placement -max_displacement $detail_max_displacement
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "status eco: [$inst getName] was not placed"
  }
}
check_placement

# Repairs on the new nets alone: repeaters on the long crossing wires, hold
# buffers on the scan links. The start cells and nets are untouchable, and
# slew and load keep a margin for the detours of the route.
set touchable {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend touchable [$inst getName]
  }
}
set_dont_touch [get_cells $touchable]
set kept_nets {}
foreach name $start_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend kept_nets $name
  }
}
set_dont_touch [get_nets $kept_nets]
set eco_slew_margin 20
set eco_cap_margin 20
proc repair_new {} {
  global hold_margin detail_max_displacement eco_slew_margin eco_cap_margin
  read_constraints
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement $detail_max_displacement
  check_placement
}
estimate_parasitics -placement
repair_new

# the router takes the nets that changed, then a second round on the extracted wires
global_route -end_incremental
detailed_route -output_drc $reports/11_status_drc_1.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
global_route -start_incremental
repair_new
global_route -end_incremental
detailed_route -output_drc $reports/11_status_drc_2.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1

# start cells as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_status

# record of the edit
set record [open $reports/11_status_edit.txt w]
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr new_count
  }
}
puts $record "cells added: $new_count"
puts $record "cells removed: [llength $removed]"
foreach entry $removed {
  puts $record "  removed [lindex $entry 0] ([lindex $entry 1]): no load left once the read cone took the new logic"
}
puts $record "clock and scan enable"
foreach entry $clock_report {
  puts $record "  [lindex $entry 0] from [lindex $entry 1] ([lindex $entry 2])"
}
puts $record "scan links"
foreach entry $chain_report {
  puts $record "  $entry"
}
close $record

write_db $::env(ECO_OUT)
