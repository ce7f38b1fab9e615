# mode: func or shift, from the Tcl or environment variable SIGNOFF_MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "xbar.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# clk
set period [dict get {func 938 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# scan_en is the test enable of every clock gate and scan flop.
# It is held at 0 in func, so the gates follow their enables, and at 1 in shift, so every gate is open.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the bank and reorder macros have typical views only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers; every port has 4.0 ns outside in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]
set budget [dict get {
  func  {host 515 nand 420 dram 330 apb 4500 scan 330}
  shift {host 4000 nand 4000 dram 4000 apb 4000 scan 4000}
} $mode]

proc requester_budget {reference delay prefixes} {
  set inputs {}
  set outputs {}
  foreach prefix $prefixes {
    lappend inputs ${prefix}_req_valid ${prefix}_req_hdr* ${prefix}_req_data* ${prefix}_rsp_ready
    lappend outputs ${prefix}_req_ready ${prefix}_rsp_valid ${prefix}_rsp_data* ${prefix}_rsp_tag* \
      ${prefix}_rsp_write ${prefix}_rsp_last
  }
  set_input_delay {*}$reference -max $delay [get_ports $inputs]
  set_input_delay {*}$reference -min 0 [get_ports $inputs]
  set_output_delay {*}$reference -max $delay [get_ports $outputs]
  set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

# host DMA and CPU, top edge
requester_budget $core [dict get $budget host] {host cpu}

# NAND groups and LDPC, bottom edge
requester_budget $core [dict get $budget nand] {nand0 nand1 ldpc}

# DRAM buffer, top edge of the notch
requester_budget $core [dict get $budget dram] {dram}

# APB, on its own clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [dict get $budget apb] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [dict get $budget apb] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains 0 to 3 on clk, chain 4 on apb_pclk
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [dict get $budget scan] $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max [dict get $budget scan] $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$apb -max [dict get $budget scan] [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max [dict get $budget scan] [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# resets, asynchronous at the pins
# rst_n reaches only its two-flop synchronizer; the bound keeps that wire within a core cycle
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_n]
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_n]
# apb_presetn reaches only its two-flop synchronizer; the same bound applies
set_max_delay -ignore_clock_latency 938 -from [get_ports apb_presetn]
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports apb_presetn]

# crossings between clk and apb_pclk: the weight load's request and acknowledge pass synchronizers,
# and the weight bits stay still under the handshake while the core samples them
# APB registers and load request into the core's synchronizers
set_max_delay -ignore_clock_latency 938 -from [get_clocks apb_pclk] -to [get_clocks clk]
# load acknowledge into the APB block's synchronizer
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk] -to [get_clocks apb_pclk]
# the clocks are asynchronous, so no hold check between them
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the clocks are asynchronous, so no hold check between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
