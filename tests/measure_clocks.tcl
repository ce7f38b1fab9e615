# usage: FLAT_MODE=func FLAT_CORNER=slow|fast FLAT_INPUTS=DIR FLAT_SDC=xbar.sdc FLAT_OUT=DIR
#        <timer> tests/measure_clocks.tcl
# Clock arrival at the port registers and the memory clock pins of each level in
# the flat design, written to FLAT_OUT/clocks.tsv for tests/measure_report.py.

source [file join [file dirname [info script]] flat_timing_load.tcl]

set results [open $out/clocks.tsv.tmp w]
proc row {args} {
  puts $::results [join $args \t]
}
row inputs $mode $corner $inputs

proc level_of {name} {
  if {[regexp {^(u_bank\d)/} $name -> partition]} {
    return $partition
  }
  return top
}

# Midway between early and late, as the constraints' helper counts it. A pin that no clock
# reaches reports INF, which Tcl takes for a number, so it is refused by name.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || [string match -nocase *inf* "$late $early"]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# every register of each level and clock, for the level's mean
set clocks [lmap clock [all_clocks] {get_name $clock}]
set members [dict create]
foreach clock $clocks {
  row period $clock [get_property [get_clocks $clock] period]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    dict set members [get_full_name $cell] [list $clock $time]
  }
}
if {[dict size $members] == 0} {
  stop "no clocked register"
}

# port registers: those that a path from or to a port of their own level
# starts or ends at
proc register_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::members $name]} {
    return $name
  }
  return ""
}

set port_registers [dict create]
proc collect {level ends kind} {
  foreach end $ends {
    set pin [get_property $end $kind]
    if {[get_property $pin is_port]} {
      continue
    }
    set register [register_of $pin]
    if {$register ne "" && [level_of $register] eq $level} {
      dict set ::port_registers $level $register 1
    }
  }
}

set top_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk apb_pclk scan_en}} {
    lappend top_inputs $port
  }
}
collect top [find_timing_paths -from $top_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] endpoint
collect top [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] startpoint
foreach partition $partitions {
  set into [get_pins -quiet $partition/* -filter "direction == input"]
  set out_of [get_pins -quiet $partition/* -filter "direction == output"]
  collect $partition [find_timing_paths -through $into -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] endpoint
  collect $partition [find_timing_paths -through $out_of -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 8] startpoint
}

# per level and clock: the port registers' arrivals against the mean of all registers
dict for {register value} $members {
  lassign $value clock time
  dict lappend all [list [level_of $register] $clock] $time
}
dict for {key times} $all {
  dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach level [concat top $partitions] {
  if {![dict exists $port_registers $level]} {
    stop "no port register found in $level"
  }
  set by_clock [dict create]
  foreach register [dict keys [dict get $port_registers $level]] {
    lassign [dict get $members $register] clock time
    dict lappend by_clock $clock [list $time $register]
  }
  dict for {clock entries} $by_clock {
    set times [lmap entry $entries {lindex $entry 0}]
    set level_times [dict get $all [list $level $clock]]
    set mean [dict get $means [list $level $clock]]
    set worst_offset -1
    foreach entry $entries {
      lassign $entry time register
      if {abs($time - $mean) > $worst_offset} {
        set worst_offset [expr {abs($time - $mean)}]
        set worst_register $register
      }
    }
    row clock $level $clock [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.1f [tcl::mathfunc::max {*}$times]] \
      [format %.1f $mean] [llength $level_times] [format %.1f $worst_offset] $worst_register
  }
}

# memory clock pins, each against its own level's mean
set macro_pins {}
foreach {master names} {fakeram_256x128 clk fakeregfile_128x64 {rclk wclk}} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach name $names {
      lappend macro_pins [get_full_name $cell]/$name
    }
  }
}
foreach name [lsort $macro_pins] {
  set level [level_of $name]
  set pin [get_pins -quiet $name]
  set clock -
  set time ""
  if {[llength $pin] == 1} {
    set found [get_property $pin clocks]
    if {[llength $found] == 1} {
      set clock [get_name [lindex $found 0]]
    }
    set time [arrival $pin]
  }
  set mean -
  if {[dict exists $means [list $level $clock]]} {
    set mean [format %.1f [dict get $means [list $level $clock]]]
  }
  row macro $level $name $clock [expr {$time eq "" ? "-" : [format %.1f $time]}] $mean
}

row complete
close $results
file rename -force $out/clocks.tsv.tmp $out/clocks.tsv
