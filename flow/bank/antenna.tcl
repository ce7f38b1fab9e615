source flow/bank/settings.tcl
set previous 11_eco.odb
source flow/bank/open.tcl

# The technology LEF of ASAP7 has no antenna rules, so this counts what the LEF states and
# stops on any violation rather than passing it on.
set reports $::env(BANK_DIR)/reports
set violations [check_antennas -report_file $reports/12_antenna.txt]
if {$violations > 0} {
  error "antenna: $violations nets break the antenna rules, see $reports/12_antenna.txt"
}

write_db $::env(BANK_DIR)/12_antenna.odb
