source flow/top/settings.tcl
set previous final.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/top/open.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(XBAR_DIR)/final.spef
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(XBAR_DIR)/final.spef
}

proc find {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "status crossings: no instance $name"
  }
  return $inst
}
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "status crossings: net [$net getName] has no wire"
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# wire length and repeater count from a net to a pin through buffers and inverters alone,
# or an empty list
proc walk {net sink_pin repeaters} {
  set length [routed_length $net]
  if {[lsearch -exact [$net getITerms] $sink_pin] >= 0} {
    return [list $length $repeaters]
  }
  if {$repeaters > 20} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set found [walk [[[$iterm getInst] findITerm Y] getNet] $sink_pin [expr {$repeaters + 1}]]
      if {$found ne ""} {
        return [list [expr {$length + [lindex $found 0]}] [lindex $found 1]]
      }
    }
  }
  return ""
}

# each crossing from the flop on clk to its synchronizer's first stage, through its repeaters
set crossings {
  host u_host.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[0]$_DFF_P_}
  cpu u_cpu.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[1]$_DFF_P_}
  nand0 u_nand0.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[2]$_DFF_P_}
  nand1 u_nand1.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[3]$_DFF_P_}
  ldpc u_ldpc.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[4]$_DFF_P_}
  dram u_dram.u_issue.idle$_DFF_P_ {u_apb.u_idle_sync.stage1[5]$_DFF_P_}
  running u_weights.running$_DFF_P_ u_apb.u_status_running_sync.stage1$_DFF_P_
}
set report [open $::env(CROSSINGS_REPORT) w]
puts $report "bit\tfrom\tto\tdistance_um\twire_um\trepeaters\tslack_slow_ps\tslack_fast_ps"
set failures 0
foreach {bit from to} $crossings {
  set source [find $from]
  set sink [find $to]
  set sink_pin [$sink findITerm D]

  # walk the repeaters from the source's output to the first stage, every branch
  set found [walk [[$source findITerm QN] getNet] $sink_pin 0]
  if {$found eq ""} {
    error "status crossings: no path of repeaters from $from to $to"
  }
  lassign $found length repeaters

  lassign [centre $source] source_x source_y
  lassign [centre $sink] sink_x sink_y
  set distance [expr {abs($source_x - $sink_x) + abs($source_y - $sink_y)}]
  set slacks {}
  foreach corner $corners {
    set path [find_timing_paths -from [get_cells [string map {[ \\[ ] \\]} $from]] \
      -to [get_cells [string map {[ \\[ ] \\]} $to]] -path_delay max -corner $corner]
    if {[llength $path] != 1} {
      error "status crossings: no timed path from $from to $to at $corner"
    }
    set slack [get_property $path slack]
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      incr failures
    }
  }
  puts $report [join [list $bit $from $to [format %.1f $distance] [format %.1f $length] $repeaters {*}$slacks] \t]
}
close $report
if {$failures > 0} {
  error "status crossings: $failures negative slacks"
}
