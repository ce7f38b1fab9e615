# Every signal pin stands where release 1.1 put it, so that the abstract stays
# line for line that of release 1.1. place_pins would move the requester pins
# along their edges with every new netlist. The table comes from release 1.1's
# routed top by flow/top/pin_table.py.
set table [open [expr {[info exists ::env(XBAR_PIN_TABLE)] ? $::env(XBAR_PIN_TABLE) : "flow/top/pins.tsv"}]]
set placed 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name layer x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the table names $name, which the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus [dict get {placed PLACED fixed FIRM} $status]
  incr placed
}
close $table

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] is not in the table"
    }
  }
}
puts "pins: $placed of $signals signal pins placed from the table"

# each interface within its stretch of the plan
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set stretch left
  foreach interface {host cpu nand0 nand1 ldpc dram} {
    if {[string match ${interface}_* $name]} {
      set stretch $interface
    }
  }
  lassign [dict get $pin_stretches $stretch] edge from to
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$edge eq "left"} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {$along < $from - 0.001 || $along > $to + 0.001} {
    error [format "pins: %s at %.3f um lies outside its stretch %.3f to %.3f um" $name $along $from $to]
  }
}
