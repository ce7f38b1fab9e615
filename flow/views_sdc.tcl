# The constraints of a level for its parent, one mode and one corner a session, in plain numbers.
#
# The project's SDC counts its port budgets from the mean clock arrival at the
# registers, through the sign-off command's helper, as a -reference_pin on one
# register. Here it is read on the routed database with its parasitics, the
# reference register's clock arrival is resolved at this corner, and every
# command of the SDC is written again with its values as numbers, so that the
# result reads in any timer without the helper:
#   input delay  -max D  becomes  D + the reference's late arrival
#   input delay  -min D  becomes  D + the reference's early arrival
#   output delay -max D  becomes  D - the reference's early arrival
#   output delay -min D  becomes  D - the reference's late arrival
# that is, the arrivals that the timer takes for the reference in each check.
# The SDC's own comments are carried over above the commands that they explain.
#
#   VIEWS_SDC the project's SDC, VIEWS_OUT the plain SDC to write,
#   VIEWS_SLACKS the port slacks under the project's SDC (for the check session),
#   and those of flow/views_open.tcl
set views_sdc $::env(VIEWS_SDC)
source flow/views_open.tcl
set mode $::env(SIGNOFF_MODE)

# the reference of each clock, as the SDC's helper picks it on this layout
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "views_sdc: at_mean_arrival gave no reference register for $name: $words"
  }
  set pin [lindex $words $at+1]
  dict set references $name [list [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# port slacks under the project's SDC, with and without the reconvergence credit
set file [open $::env(VIEWS_SLACKS) w]
foreach crpr {1 0} {
  dict for {port values} [port_slacks $crpr] {
    puts $file [join [concat $crpr $port $values] \t]
  }
}
close $file

# The SDC is run again in an interpreter of its own, whose SDC commands are
# recorders: objects stay the patterns that the SDC names, and the helper's
# at_mean_arrival gives a marker that the writer replaces by numbers.
set child [interp create]
$child eval [list set ::SIGNOFF_MODE $mode]
set ::recorded {}
proc record {line command args} {
  lappend ::recorded [list $line $command $args]
  return ""
}
$child alias __record record
$child eval [list set __sdc [file normalize $views_sdc]]
$child eval {
  # the line of the SDC's top-level statement that led to this call
  proc __site {} {
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]
          && [file normalize [dict get $frame file]] eq $::__sdc} {
        return [dict get $frame line]
      }
    }
    return 0
  }
  rename source __source
  proc source {path} {
    if {[file tail $path] eq "sdc.tcl"} {
      return
    }
    error "views_sdc: the SDC sources $path, which the writer does not follow"
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin @mean:$clock]
  }
  proc mean_clock_arrival {args} {
    error "views_sdc: mean_clock_arrival is not resolved by the writer"
  }
  proc __object {command args} {
    set patterns [concat {*}$args]
    foreach word $patterns {
      if {[string match -* $word] || [regexp {[\s{}]} $word]} {
        error "views_sdc: $command $args is not written by the writer"
      }
    }
    return "\[$command {[join $patterns { }]}\]"
  }
  foreach command {get_ports get_clocks get_lib_cells get_pins get_cells get_nets} {
    interp alias {} $command {} __object $command
  }
  proc __all {command args} {
    if {[llength $args]} {
      error "views_sdc: $command $args is not written by the writer"
    }
    return "\[$command\]"
  }
  foreach command {all_inputs all_outputs all_clocks all_registers} {
    interp alias {} $command {} __all $command
  }
  proc __command {command args} {
    __record [__site] $command {*}$args
  }
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_case_analysis set_timing_derate set_driving_cell set_load
                   set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
                   set_false_path set_multicycle_path set_clock_groups set_disable_timing
                   set_max_transition set_max_capacitance set_max_fanout set_propagated_clock} {
    interp alias {} $command {} __command $command
  }
}
$child eval [list __source $views_sdc]
interp delete $child

# the plain form of a number
proc number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# an input or output delay with its reference resolved
proc plain_delay {command words} {
  set out {}
  set reference ""
  set side ""
  set value ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -reference_pin {
        incr i
        if {![regexp {^@mean:(.+)$} [lindex $words $i] -> reference]} {
          error "views_sdc: a reference pin that the writer did not set: [lindex $words $i]"
        }
      }
      -max - -min {
        set side $word
        lappend out $word
      }
      -clock {
        incr i
        lappend out -clock [lindex $words $i]
      }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend out $word
        }
      }
    }
  }
  if {$side eq ""} {
    error "views_sdc: $command $words gives no -max or -min, which the writer needs to resolve"
  }
  if {$reference ne ""} {
    lassign [dict get $::references $reference] pin early late
    set key [string range $command 4 end]$side
    set value [dict get [dict create \
      input_delay-max [expr {$value + $late}] input_delay-min [expr {$value + $early}] \
      output_delay-max [expr {$value - $early}] output_delay-min [expr {$value - $late}]] $key]
  }
  return [concat $command [lrange $out 0 end-1] [number $value] [lindex $out end]]
}

# the comment block of the paragraph that a line of the SDC ends: the comment
# lines above it, past the code lines between them, up to a blank line
set file [open $views_sdc]
set source_lines [split [read $file] \n]
close $file
proc comment_above {line} {
  set block {}
  set anchor 0
  for {set i [expr {$line - 2}]} {$i >= 0} {incr i -1} {
    set text [string trim [lindex $::source_lines $i]]
    if {$text eq ""} {
      break
    }
    if {[string match #* $text]} {
      set block [linsert $block 0 $text]
      set anchor $i
    } elseif {[llength $block]} {
      break
    }
  }
  return [list $anchor $block]
}

set corner_names {ss {slow, SS 0.63 V 100 C} tt {typical, TT 0.7 V 25 C} ff {fast, FF 0.77 V 0 C}}
set out [open $::env(VIEWS_OUT) w]
puts $out "# $level, mode $mode, $corner corner ([dict get $corner_names $corner]): the constraints of"
puts $out "# $views_sdc for the parent, with every value a number (ps and fF, the units of the"
puts $out "# ASAP7 Liberty). Written by flow/views_sdc.tcl on the routed database $::env(VIEWS_DB)"
puts $out "# with the parasitics $::env(VIEWS_SPEF)."
puts $out "#"
puts $out "# The port budgets count from the mean clock arrival at the block's registers. At this corner"
puts $out "# that is the clock arrival at the reference register below (early and late, with the derates),"
puts $out "# which the port delays here include: an input delay is the budget plus the late (max) or early (min)"
puts $out "# arrival, an output delay the budget less the early (max) or late (min) arrival. The delays thus"
puts $out "# count from the clock at the block's clock port, as the block's Liberty view of this corner does."
dict for {clock values} $references {
  lassign $values pin early late
  puts $out "#   $clock: $pin, early [number $early] ps, late [number $late] ps"
}
puts $out ""
set previous ""
set previous_comment -1
foreach entry $recorded {
  lassign $entry line command words
  lassign [comment_above $line] anchor comment
  if {$line != $previous && $anchor != $previous_comment} {
    puts $out ""
    if {[llength $comment]} {
      puts $out [join $comment \n]
    }
  }
  set previous $line
  set previous_comment $anchor
  if {$command in {set_input_delay set_output_delay}} {
    puts $out [plain_delay $command $words]
  } else {
    set text [list $command]
    foreach word $words {
      if {[string match {\[*\]} $word]} {
        append text " " $word
      } else {
        append text " " [list $word]
      }
    }
    puts $out $text
  }
}
puts $out ""
puts $out "# the block's clock tree is built, so its clocks propagate through it"
puts $out {set_propagated_clock [all_clocks]}
close $out
