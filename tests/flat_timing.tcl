# usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_INPUTS=DIR FLAT_SDC=xbar.sdc
#        FLAT_BANK_SDC=xbar_bank.sdc FLAT_OUT=DIR <timer> tests/flat_timing.tcl
# Writes FLAT_OUT/results.tsv for tests/measure_report.py, and the worst paths beside it.

source [file join [file dirname [info script]] flat_timing_load.tcl]

if {![info exists ::env(FLAT_BANK_SDC)] || ![file exists $::env(FLAT_BANK_SDC)]} {
  stop "no partition constraints in FLAT_BANK_SDC"
}
set results [open $out/results.tsv.tmp w]
proc row {args} {
  puts $::results [join $args \t]
}
row inputs $mode $corner $inputs

# partition budgets

# The partition's constraints are run in an interpreter of their own, in which
# the SDC commands only record their values, so the budgets are exactly those
# that the partition was signed off with.
proc partition_budgets {sdc mode} {
  set reader [interp create]
  $reader eval [list set ::SIGNOFF_MODE $mode]
  $reader eval {
    set ::records {}
    set ::clock_values {}
    proc get_ports {patterns} {
      return [list ports {*}$patterns]
    }
    proc all_inputs {} {
      return {ports *}
    }
    proc all_outputs {} {
      return {ports *}
    }
    proc get_clocks {args} {
      return [list clocks {*}$args]
    }
    proc get_lib_cells {args} {
      return [list lib_cells {*}$args]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      dict set ::clock_values period [lindex $args [lsearch -exact $args -period]+1]
    }
    proc set_clock_uncertainty {args} {
      foreach side {-setup -hold} {
        if {[lsearch -exact $args $side] >= 0} {
          dict set ::clock_values [string range $side 1 end] [lindex $args end-1]
        }
      }
    }
    proc port_delay {direction arguments} {
      set ports [lindex $arguments end]
      if {[lindex $ports 0] ne "ports"} {
        error "set_${direction}_delay on '$ports', which are not ports"
      }
      set value [lindex $arguments end-1]
      set sides {max min}
      if {[lsearch -exact $arguments -max] >= 0} {
        set sides max
      } elseif {[lsearch -exact $arguments -min] >= 0} {
        set sides min
      }
      foreach side $sides {
        lappend ::records [list $direction $side $value [lrange $ports 1 end]]
      }
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
    foreach command {set_case_analysis set_timing_derate set_driving_cell set_load set_false_path
                     set_max_delay set_min_delay set_multicycle_path set_max_transition set_max_fanout} {
      proc $command {args} {}
    }
  }
  # only the sign-off helper may be sourced; its procs are stubbed above
  $reader eval {rename source real_source}
  $reader alias source apply {{file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "the partition's constraints source $file"
    }
  }}
  if {[catch {$reader eval [list real_source $sdc]} message]} {
    interp delete $reader
    stop "cannot read $sdc: $message"
  }
  set records [$reader eval {set ::records}]
  set clock [$reader eval {set ::clock_values}]
  interp delete $reader
  foreach key {period setup hold} {
    if {![dict exists $clock $key]} {
      stop "$sdc gives no clock $key"
    }
  }
  return [list $records $clock]
}

lassign [partition_budgets $::env(FLAT_BANK_SDC) $mode] budget_records bank_clock
set bank_period [dict get $bank_clock period]
set bank_setup [dict get $bank_clock setup]
set bank_hold [dict get $bank_clock hold]

# the later of two delays on one port replaces the earlier, as in the timer
proc port_budget {port direction side} {
  set found ""
  foreach record $::budget_records {
    lassign $record kind record_side value patterns
    if {$kind ne $direction || $record_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}

# mean clock arrival at each partition's registers

# midway between early and late, as the constraints' helper counts it
set registers [dict create]
set unclocked [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]
      || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_bank\d)/} $name -> partition] ? $partition : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    dict incr unclocked $level
    continue
  }
  dict lappend registers $level [expr {($early + $late) / 2.0}]
}
set means [dict create]
foreach level [concat top $partitions] {
  if {![dict exists $registers $level]} {
    stop "no clocked register in $level"
  }
  set times [dict get $registers $level]
  dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  row clock_mean $level [format %.1f [dict get $means $level]] [llength $times] \
    [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}]
}

foreach reference $references {
  row reference {*}$reference
}

# slack of the whole design

foreach {side option} {setup -max hold -min} {
  set worst [worst_slack $option]
  set total [total_negative_slack $option]
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  row slack $side [format %.1f $worst] [format %.1f $total] [llength $failing]
}

foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    row worst $side [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/worst_$side.txt
}

# paths across the partitions' edges

set input_pins {}
set output_pins {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend input_pins $pin
    } else {
      lappend output_pins $pin
    }
  }
}
foreach {name pins} [list into $input_pins out_of $output_pins] {
  foreach {side delay} {setup max hold min} {
    report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $out/${name}_partitions_$side.txt
  }
}

# Each partition pin against the budget that the partition assumed: an input's
# flat arrival after the partition's mean clock arrival against its input
# delay, and an output's required time against its output delay. The timer
# gives an input pin the arrival at its first load inside, so the figure
# includes the short wire to the port buffer. Pins without a budget or a timed
# path are counted apart.
set worst [dict create]
set untimed [dict create]
proc keep {key used budget pin side} {
  set excess [expr {$side eq "min" ? $budget - $used : $used - $budget}]
  if {![dict exists $::worst $key] || $excess > [lindex [dict get $::worst $key] 2]} {
    dict set ::worst $key [list $used $budget $excess $pin]
  }
}
foreach partition $partitions {
  set mean [dict get $means $partition]
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $partition/] end]
    if {$port in {clk scan_en}} {
      continue
    }
    set group [regsub {\[\d+\]$} $port {}]
    set direction [get_property $pin direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set budget [port_budget $port input $side]
        set time [get_property $pin arrival_$side]
      } else {
        set budget [port_budget $port output $side]
        set time [get_property $pin required_$side]
      }
      if {$budget eq "" || ![string is double -strict $time]} {
        dict incr untimed [list $partition $group $side]
        continue
      }
      if {$direction eq "input"} {
        set used [expr {$time - $mean}]
      } elseif {$side eq "max"} {
        set used [expr {$mean + $bank_period - $bank_setup - $time}]
      } else {
        set used [expr {$mean + $bank_hold - $time}]
      }
      keep [list $partition $group $direction $side] $used $budget $name $side
    }
  }
}
dict for {key value} $worst {
  lassign $key partition group direction side
  lassign $value used budget excess pin
  row budget $partition $group $direction $side [format %.1f $budget] [format %.1f $used] $pin
}
dict for {key count} $untimed {
  row untimed {*}$key $count
}

# nets without parasitics that drive a load, other than constants
set missing 0
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {![get_property $driver is_port]} {
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
      continue
    }
  }
  incr missing
  if {$missing <= 5} {
    row unannotated_example $name
  }
}
row unannotated $missing

row complete
close $results
file rename -force $out/results.tsv.tmp $out/results.tsv
