source flow/bank/settings.tcl
set previous 4_scan_swap.odb
source flow/bank/open.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(BANK_DIR)/reports/5_global_place.txt
report_tns -digits 3 >> $::env(BANK_DIR)/reports/5_global_place.txt

write_db $::env(BANK_DIR)/5_global_place.odb
