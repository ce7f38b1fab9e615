# the flat design for one mode and one corner, sourced by the flat measurements

proc stop {message} {
  puts "FAIL setup: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_INPUTS FLAT_SDC FLAT_OUT SLOW_LIBS FAST_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER must be slow or fast, not '$corner'"
}
set files [list $inputs/xbar.v $inputs/xbar_bank.v $inputs/xbar_$corner.spef $inputs/xbar_bank_$corner.spef $::env(FLAT_SDC)]
foreach file $files {
  if {![file exists $file]} {
    stop "no $file"
  }
}
file mkdir $out

# libraries
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# netlists
read_verilog $inputs/xbar.v
read_verilog $inputs/xbar_bank.v
if {![link_design xbar]} {
  stop "the top does not link"
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == xbar_bank" *] {get_full_name $cell}]]
if {$partitions ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  stop "partition instances '$partitions', u_bank0 to u_bank3 due"
}
set unlinked [get_cells -quiet -filter "ref_name == xbar_bank && is_hierarchical == false" *]
if {[llength $unlinked] > 0} {
  stop "[llength $unlinked] partitions linked as empty boxes"
}

# parasitics
foreach partition $partitions {
  read_spef -path $partition $inputs/xbar_bank_$corner.spef
}
read_spef $inputs/xbar_$corner.spef

# The top's sign-off times the partitions from their views, so its port budgets count from the
# mean clock arrival at the top's own registers. The top's SDC is read from a copy that takes
# its reference register from those alone, leaving out the partitions' registers and the macros.
# FLAT_TOP_REFERENCE=all counts every register instead, as a spoilt input for the report's check.
set reference_scope [expr {[info exists ::env(FLAT_TOP_REFERENCE)] ? $::env(FLAT_TOP_REFERENCE) : "top"}]
if {$reference_scope ni {top all}} {
  stop "FLAT_TOP_REFERENCE must be top or all, not '$reference_scope'"
}
set references {}
proc top_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]
        || [string match fake* [get_property $cell ref_name]]} {
      continue
    }
    if {$::reference_scope eq "top" && [regexp {^u_bank\d/} $name]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      lappend latencies [list $name [expr {($early + $late) / 2.0}]]
    }
  }
  if {[llength $latencies] == 0} {
    stop "no clocked register of $clock for the top's port budgets"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
  set ranked [lsort -real -index 0 [lmap entry $latencies {
    list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
  }]]
  lassign [lindex $ranked 0] offset pin latency
  lappend ::references [list $clock $pin $latency $mean [llength $latencies]]
  return [list -clock $clock -reference_pin [get_pins $pin]]
}
set source [open $::env(FLAT_SDC)]
set text [read $source]
close $source
set replaced [regsub -all {\[at_mean_arrival } $text {[top_arrival } text]
if {$replaced == 0} {
  stop "$::env(FLAT_SDC) takes no port budget from at_mean_arrival"
}
set copy [open $out/xbar_flat.sdc w]
puts -nonewline $copy $text
close $copy

# constraints, with the tree declared built so that port budgets follow it
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $out/xbar_flat.sdc
set_propagated_clock [all_clocks]
if {[llength $references] != $replaced} {
  stop "[llength $references] reference registers found for $replaced port budgets"
}
