source flow/top/settings.tcl
set previous 2_floorplan.odb
source flow/top/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, the kit's M5 and M6 mesh, and M7 to M9 above everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $strap_pitch_m8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $strap_pitch_m9 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches from V6 to V8 follow the sign-off deck's via spacing, which is
# wider than the technology LEF's for V6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 grid meets the top's M7 straps
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Reorder macros: the M4 supply pins meet M5 straps of their own, five to
# each pitch of the core's, since through the one core strap that crossed
# each macro the supplies dropped 2.6% at its pins. Without a halo the core's
# straps run up to the macro, so the rails beside it keep their vias.
define_pdn_grid -name robs -macro -cells $rob_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid robs -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid robs -layers {M4 M5}
add_pdn_connect -grid robs -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(XBAR_DIR)/3_pdn.odb
