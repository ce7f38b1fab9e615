source flow/bank/settings.tcl
set previous 3_pdn.odb
source flow/bank/open.tcl

# every DFFHQNx1..3 becomes the SDFHx1..3 of its flavour, under the same name and nets.
# Both have QN only, so stored values keep their polarity; the scan input is wired at the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
  }
}

foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect

# no flop left without a scan twin, and every scan flop clocked
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left [$inst getName]
  } elseif {[string match SDFH* $master] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] flops have no scan twin or no clock, such as [lindex $left 0]"
}

set report [open $::env(BANK_DIR)/reports/4_scan_swap.txt w]
puts $report "[llength $flops] flops swapped to scan flops, scan_en on every SE pin"
close $report

write_db $::env(BANK_DIR)/4_scan_swap.odb
