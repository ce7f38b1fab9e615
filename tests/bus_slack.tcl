# worst setup slack of each spine bus on the routed top, slow corner, and the range of its
# launch-to-capture distances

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

# the worst path of a bus, and over one worst path to each of its ends the range of
# launch-to-capture distances (Manhattan, from pin place to pin place), as the bus plan's lengths
proc bus {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "FAIL $label: no path"
    return
  }
  set worst ""
  set least ""
  set most ""
  foreach path $paths {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    lassign [place_of $first] x0 y0
    lassign [place_of $last] x1 y1
    set um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$least eq "" || $um < $least} { set least $um }
    if {$most eq "" || $um > $most} { set most $um }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $um [get_full_name $first] [get_full_name $last]]
    }
  }
  lassign $worst slack um first last
  puts [format "%-36s %8.1f %8.0f %6d %8.0f %8.0f   %s -> %s" $label $slack $um [llength $paths] \
    $least $most $first $last]
}

puts [format "%-36s %8s %8s %6s %8s %8s   %s" bus "slack" "um" "ends" "um min" "um max" "worst path"]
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
# data pins of the registers, without the scan inputs
set register_d [get_pins -hierarchical */D]
bus "reset pipelines, every hop" [get_pins -hierarchical u_reset.*/CLK] [concat [get_pins -hierarchical u_reset.pipe*/D] \
  [get_pins -hierarchical *.reset_n*/D] [get_pins {u_bank*/rst_n}]]
bus "weight load, APB to the core" [get_clocks apb_pclk] [get_clocks clk]
bus "weight load, core to APB" [get_clocks clk] [get_clocks apb_pclk]
bus "APB pins in" [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] $register_d
bus "APB pins out" [get_clocks apb_pclk] [get_ports {apb_prdata* apb_pready apb_pslverr}]
bus "APB block, register to register" [get_pins -hierarchical u_apb.*/CLK] [get_pins -hierarchical u_apb.*/D]

# each reset pipeline's length: the sum of its hops, from the stretched reset register through the
# pipeline's stages to the unit's own register or the partition's pin
proc node_of {pin} {
  set name [get_full_name $pin]
  if {[string match u_bank*/* $name]} { return $name }
  return [file dirname $name]
}
set paths [find_timing_paths -path_delay max -from [get_pins -hierarchical u_reset.*/CLK] \
  -to [concat $register_d [get_pins {u_bank*/rst_n}]] -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set hop [dict create]
foreach path $paths {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  lassign [place_of $first] x0 y0
  lassign [place_of $last] x1 y1
  dict set hop [node_of $last] [list [node_of $first] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
set lengths {}
dict for {end link} $hop {
  if {[string match u_reset.* $end]} { continue }
  set length 0
  set hops 0
  set node $end
  while {![string match u_reset.core_rst_n* $node] && [dict exists $hop $node] && $hops < 10} {
    lassign [dict get $hop $node] node um
    set length [expr {$length + $um}]
    incr hops
  }
  if {[string match u_reset.core_rst_n* $node]} {
    lappend lengths [list $length $hops $end $node]
  }
}
set lengths [lsort -real -index 0 $lengths]
puts [format "reset pipelines, whole: %d ends, %.0f to %.0f um in %d to %d hops from %s, the longest to %s" \
  [llength $lengths] [lindex $lengths 0 0] [lindex $lengths end 0] \
  [tcl::mathfunc::min {*}[lmap l $lengths {lindex $l 1}]] [tcl::mathfunc::max {*}[lmap l $lengths {lindex $l 1}]] \
  [lindex $lengths end 3] [lindex $lengths end 2]]
