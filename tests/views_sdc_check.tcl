# Reads a level's plain SDC (flow/views_sdc.tcl) in a fresh session on the routed database with its
# parasitics, without the sign-off command's helper, and compares every port's setup and hold slack
# with those under the project's SDC (VIEWS_SLACKS, written by the session that wrote the SDC).
#   VIEWS_PLAIN the plain SDC, VIEWS_SLACKS the slacks to match, VIEWS_REPORT the report to write,
#   and those of flow/views_open.tcl
# Without the reconvergence credit every port must match within 0.01 ps. With it, inputs must match and
# an output may be worse, never better: the project's SDC names a register as the reference, so the
# timer gives its outputs the credit of the clock path that they share with it, which plain numbers
# counted from the clock port cannot.
set views_sdc $::env(VIEWS_PLAIN)
if {[info commands at_mean_arrival] ne "" || [info commands ::clock_arrival::measure] ne ""} {
  error "views_sdc_check: the helper is loaded before the plain SDC"
}
source flow/views_open.tcl
if {[info commands at_mean_arrival] ne ""} {
  error "views_sdc_check: the plain SDC loaded the helper"
}
set mode $::env(SIGNOFF_MODE)

set file [open $::env(VIEWS_SLACKS)]
set expected {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] crpr port setup hold
  dict set expected $crpr $port [list $setup $hold]
}
close $file

# a slack that is a finite number; an unconstrained port has none
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set outputs [lmap port [all_outputs] {get_full_name $port}]
set report [open $::env(VIEWS_REPORT) w]
set failed 0
proc line {text} {
  puts $::report $text
  puts $text
}
line "plain SDC $::env(VIEWS_PLAIN): $level $mode $corner, port slacks against the project's SDC"
foreach crpr {0 1} {
  set found [port_slacks $crpr]
  set label [expr {$crpr ? "with the reconvergence credit" : "without the reconvergence credit"}]
  foreach kind {inputs outputs} {
    foreach check {setup hold} index {0 1} {
      set compared 0
      set worst_gain 0.0
      set worst_loss 0.0
      set worst_port ""
      set missing {}
      dict for {port values} [dict get $expected $crpr] {
        if {($port in $outputs) != ($kind eq "outputs")} {
          continue
        }
        set want [lindex $values $index]
        if {![dict exists $found $port]} {
          lappend missing $port
          continue
        }
        set got [lindex [dict get $found $port] $index]
        if {![finite $want] || ![finite $got]} {
          if {$want ne $got} {
            lappend missing $port
          }
          continue
        }
        incr compared
        set diff [expr {$got - $want}]
        if {$diff > $worst_gain} {
          set worst_gain $diff
        }
        if {-$diff > $worst_loss} {
          set worst_loss [expr {-$diff}]
          set worst_port $port
        }
      }
      set verdict PASS
      if {[llength $missing] || $worst_gain > 0.01 || (($crpr == 0 || $kind eq "inputs") && $worst_loss > 0.01)} {
        set verdict FAIL
        set failed 1
      }
      line [format "%s %s %s %s: %d ports, plain SDC better by at most %.3f ps, worse by at most %.3f ps%s%s" \
        $verdict $kind $check $label $compared $worst_gain $worst_loss \
        [expr {$worst_loss > 0.01 ? " ($worst_port)" : ""}] \
        [expr {[llength $missing] ? ", [llength $missing] ports without a matching slack: [lrange $missing 0 4]" : ""}]]
    }
  }
}
line "worst slack under the plain SDC: setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps"
close $report
if {$failed} {
  error "views_sdc_check: the plain SDC does not give the project's port slacks"
}
