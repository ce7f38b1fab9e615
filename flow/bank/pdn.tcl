source flow/bank/settings.tcl
set previous 2_floorplan.odb
source flow/bank/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank macros: the M5 straps that cross them land on their M4 supply rails
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# grid connected to every cell and macro
check_power_grid -net VDD
check_power_grid -net VSS

# M6 straps
set block [ord::get_db_block]
set m6_layer [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6_layer && ![$box isVia]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# no M6 pin under an M6 strap
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m6_layer} {
        continue
      }
      foreach strap $straps {
        lassign $strap low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
          error "pdn: pin [$bterm getName] lies under an M6 strap"
        }
      }
    }
  }
}

write_db $::env(BANK_DIR)/3_pdn.odb
