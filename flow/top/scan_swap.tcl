source flow/top/settings.tcl
set previous 3_pdn.odb
source flow/top/open.tcl

# Every flop but a synchronizer's first stage takes its scan twin, which has
# the same D, CLK and QN and adds SE and SI. SI stays open until the stitch.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      error "flop [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  if {[regexp $scan_skip_pattern [$inst getName]]} {
    lappend skipped [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan swap: $swapped flops, [llength $skipped] synchronizer first stages left as they are"
foreach name $skipped {
  puts "  $name"
}

write_db $::env(XBAR_DIR)/4_scan_swap.odb
