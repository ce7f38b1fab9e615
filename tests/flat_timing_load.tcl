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

# constraints, with the tree declared built so that port budgets follow it
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
