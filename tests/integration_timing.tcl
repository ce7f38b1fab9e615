# Timer figures of the integration notes, one corner a session, written to INTEGRATION_OUT:
#   INTEGRATION_TASK=clocks   clock arrival at the top's port registers, on the routed top with its
#                             parasitics and the partitions' views, in func (clocks.tsv)
#   INTEGRATION_TASK=liberty  the top by its own Liberty view, as one instance in a parent
#                             (INTEGRATION_WRAPPER), against its plain SDC of the mode SIGNOFF_MODE (liberty.tsv)
set task $::env(INTEGRATION_TASK)
set corner $::env(VIEWS_CORNER)
set out $::env(INTEGRATION_OUT)
file mkdir $out

proc row {file args} {
  puts $file [join $args \t]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

if {$task eq "clocks"} {
  set views_sdc $::env(VIEWS_SDC)
  source flow/views_open.tcl

  # register clock pins by instance
  set clock_pin {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      dict set clock_pin [get_full_name $cell] [list [get_name $clock] $pin]
    }
  }

  # port registers: those that a path from an input port ends at or a path to an output port starts from
  set skipped [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] scan_en rst_n apb_presetn]
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pin $cell]} {
        dict set registers $cell 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pin $cell]} {
        dict set registers $cell 1
      }
    }
  }
  if {![dict size $registers]} {
    error "integration_timing: no port register found"
  }

  set file [open $out/clocks.tsv.tmp w]
  set by_clock {}
  foreach cell [dict keys $registers] {
    lassign [dict get $clock_pin $cell] clock pin
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      error "integration_timing: no clock arrival at [get_full_name $pin]"
    }
    dict lappend by_clock $clock [list $early $late [expr {($early + $late) / 2.0}]]
  }
  dict for {clock entries} $by_clock {
    set mids [lmap entry $entries {lindex $entry 2}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    row $file clock $corner $clock [llength $entries] \
      [format %.3f [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]] \
      [format %.3f [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]] \
      [format %.3f [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]] \
      [format %.3f [expr {$high - $low}]] [format %.3f $low] [format %.3f $high]
  }
  close $file
  file rename -force $out/clocks.tsv.tmp $out/clocks.tsv
} elseif {$task ne "liberty"} {
  error "integration_timing: INTEGRATION_TASK must be clocks or liberty, not $task"
} else {

# the top by its Liberty view alone
set libraries [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_liberty $::env(INTEGRATION_VIEWS)/xbar_$corner.lib
read_verilog $::env(INTEGRATION_WRAPPER)
link_design xbar_parent

# worst slack of the port paths of the routed top under the same SDC, from its check session
proc port_worst {slacks} {
  set setup 1e30
  set hold 1e30
  set file [open $slacks]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] crpr port port_setup port_hold
    if {$crpr != 0} {
      continue
    }
    if {[finite $port_setup]} {
      set setup [expr {min($setup, $port_setup)}]
    }
    if {[finite $port_hold]} {
      set hold [expr {min($hold, $port_hold)}]
    }
  }
  close $file
  return [list $setup $hold]
}

set file [open $out/liberty.tsv.tmp w]
foreach mode [list $::env(SIGNOFF_MODE)] {
  read_sdc $::env(INTEGRATION_VIEWS)/xbar_${mode}_$corner.sdc
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set worst {}
  foreach ports [list [all_inputs] [all_outputs]] {
    set port_setup 1e30
    set port_hold 1e30
    foreach port $ports {
      set value [get_property $port slack_max]
      if {[finite $value]} {
        set port_setup [expr {min($port_setup, $value)}]
      }
      set value [get_property $port slack_min]
      if {[finite $value]} {
        set port_hold [expr {min($port_hold, $value)}]
      }
    }
    lappend worst [format %.3f $port_setup] [format %.3f $port_hold]
  }
  lassign [port_worst $::env(INTEGRATION_SLACKS)/xbar_${mode}_$corner.slacks] flat_setup flat_hold
  row $file liberty $mode $corner [format %.3f $setup] [format %.3f $hold] {*}$worst \
    [format %.3f $flat_setup] [format %.3f $flat_hold]
  puts "liberty $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
}
close $file
file rename -force $out/liberty.tsv.tmp $out/liberty.tsv
}
