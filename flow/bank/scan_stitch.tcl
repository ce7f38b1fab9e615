source flow/bank/settings.tcl
set previous 5_global_place.odb
source flow/bank/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# chain order: bands across the partition from the bottom, left to right in even bands and back in odd ones
set band_size [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_size}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops"
}

# one chain: scan_in, then each flop's QN into the next flop's SI
set previous_net [[$block findBTerm scan_in] getNet]
set count 0
foreach flop $flops {
  set inst [lindex $flop 3]
  [$inst findITerm SI] connect $previous_net
  set output [$inst findITerm QN]
  set previous_net [$output getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_[incr count]"]
    $output connect $previous_net
  }
}

# scan_out: the tie cell that held it at 0 goes, a buffer from the last flop drives it
set scan_out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
}
set last [lindex $flops end 3]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_driver]
[$driver findITerm A] connect $previous_net
[$driver findITerm Y] connect $scan_out_net
$driver setLocation {*}[$last getLocation]
$driver setPlacementStatus PLACED
global_connect

# nets that carry scan_en at its own polarity, through the buffers and inverters that placement added
set carriers [list $scan_enable 0]
set enable_nets {}
while {[llength $carriers] > 0} {
  set carriers [lassign $carriers net inverted]
  if {!$inverted} {
    dict set enable_nets [$net getName] 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName] -> kind]} {
      lappend carriers [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] \
      && ![dict exists $enable_nets [[[$inst findITerm SE] getNet] getName]]} {
    error "scan_stitch: scan_en does not reach [$inst getName]"
  }
}

# trace the chain from scan_in: every scan flop once, then scan_out
set net [[$block findBTerm scan_in] getNet]
set traced 0
while {$traced <= [llength $flops]} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  incr traced
  set net [[$next findITerm QN] getNet]
}
if {$traced != [llength $flops] || [[$driver findITerm A] getNet] ne $net} {
  error "scan_stitch: the chain from scan_in reaches $traced of [llength $flops] scan flops before it ends"
}

set report [open $::env(BANK_DIR)/reports/6_scan_stitch.txt w]
puts $report "one chain of [llength $flops] scan flops from scan_in to scan_out, in bands of $scan_band_height um"
puts $report "first [lindex $flops 0 2], last [lindex $flops end 2]"
close $report

write_db $::env(BANK_DIR)/6_scan_stitch.odb
