source flow/bank/settings.tcl
set previous 12_antenna.odb
source flow/bank/open.tcl

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# every row is full: no gap between the cells of a row, nor at its ends
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
    lassign $span low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} {
      continue
    }
    if {$low > $x} {
      incr gaps
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
set report [open $::env(BANK_DIR)/reports/13_fill.txt w]
puts $report "$rows rows, $gaps gaps left after fill"
close $report
if {$gaps > 0} {
  error "fill: $gaps gaps are left in the rows"
}

write_db $::env(BANK_DIR)/13_fill.odb
