# floorplan
set target_utilization 0.48
# routed cell area over the floorplan's estimate: clock gate copies, hold buffers and repair
# (run bank-04: 53.4% routed on an outline sized for 48%)
set routed_growth 1.11
# outline of release 1.1, held so that the abstract stays its own
set die_width 210.546
set die_height 176.04
set core_margin 1.08
set channel_width 10.8
set macro_halo {1.08 0.54}
set macro_step 2.16
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_R

# pins on the spine edge, from this height upward
set pin_start 2.0
set pin_track_step 2
set pin_clearance 0.064

# power grid
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set place_density 0.62
set scan_band_height 2.7

# clock tree, with clock wires estimated on M5
set clock_layer M5
set clock_skew 25
set clock_slew 45
set gate_cell ICGx1_ASAP7_75t_R
set macro_gate_cell ICGx3_ASAP7_75t_R
set gated_sinks 16
set gated_span 50
set setup_margin 10
set hold_margin 10
set macro_clock_offset 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
