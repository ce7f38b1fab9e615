# mode: func or shift, from the Tcl or environment variable SIGNOFF_MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "xbar_bank.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# clk
set period [dict get {func 938 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is the test enable of the slot clock gates and, after layout, of every scan flop.
# It is held at 0 in func, so the gates follow their enables, and at 1 in shift, so every gate is open.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the bank macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers; every port has 4.0 ns outside in shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {
  func  {request 630 return 700 take 600 scan 550}
  shift {request 4000 return 4000 take 4000 scan 4000}
} $mode]

# request lanes and weights from the hub, reset from the reset pipeline
set request_lanes [get_ports {rst_n weight* req_valid* req_write* req_bank* req_row* req_shared* req_rob* req_data*}]
set_input_delay {*}$outside -max [dict get $budget request] $request_lanes
set_input_delay {*}$outside -min 0 $request_lanes

# Return lanes to the hub's take register. The hub's register on a return lane is clocked up
# to 20 ps after the partition's mean, so a lane must hold 20 ps past the edge.
set return_lanes [get_ports {ret_valid* ret_write* ret_bank* ret_shared* ret_rob* ret_data*}]
set_output_delay {*}$outside -max [dict get $budget return] $return_lanes
set_output_delay {*}$outside -min [dict get {func -20 shift 0} $mode] $return_lanes

# take path: ret_valid is at the pins 0.21 ns after the edge, the hub's round robin answers with
# ret_take by 0.60 ns, and the return lane register loads in the remaining 0.31 ns
set_input_delay {*}$outside -max [dict get $budget take] [get_ports ret_take*]
set_input_delay {*}$outside -min 0 [get_ports ret_take*]

# scan chain
set_input_delay {*}$outside -max [dict get $budget scan] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [dict get $budget scan] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
