# worst setup slack of each spine bus on the routed top, slow corner

foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(XBAR_BANK_LIB)] {
  read_liberty $library
}
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUS_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a pin's place: the port's, a partition pin's own, else its cell's centre
proc place_of {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set inst [$block findInst [file dirname $name]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [file tail $name]] getBBox]
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc bus {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $label: no path"
    return
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  lassign [place_of $first] x0 y0
  lassign [place_of $last] x1 y1
  puts [format "%-32s %8.1f %8.0f   %s -> %s" $label [get_property $path slack] \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name $first] [get_full_name $last]]
}

puts [format "%-32s %8s %8s   %s" bus "slack" "um" "worst path"]
set stations {u_host u_cpu u_nand0 u_nand1 u_ldpc u_dram}
foreach station $stations {
  bus "request lane, $station" [get_pins -hierarchical $station.*/CLK] [get_pins -hierarchical u_hub.lane_*/D]
}
bus "hub to partitions" [get_pins -hierarchical u_hub.lane_*/CLK] [get_pins {u_bank*/req_*}]
bus "return lanes to hub" [get_pins {u_bank*/clk}] [get_pins -hierarchical u_hub.g_return*/D]
bus "take path" [get_pins {u_bank*/clk}] [get_pins {u_bank*/ret_take*}]
foreach station $stations {
  bus "take register to $station" [get_pins -hierarchical u_hub.g_return*/CLK] [get_pins -hierarchical $station.*/D]
}
bus "weights to partitions" [get_pins -hierarchical u_weights.*/CLK] [get_pins {u_bank*/weight*}]
bus "reset to partitions" [get_pins -hierarchical u_reset.*/CLK] [get_pins {u_bank*/rst_n}]
bus "DRAM port in" [get_ports dram_*] [get_pins -hierarchical u_dram.*/D]
bus "DRAM port out" [get_pins -hierarchical u_dram.*/CLK] [get_ports dram_*]
