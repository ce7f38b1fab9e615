# floorplan
set site_width 0.054
set row_height 0.27
set edge_margin 1.08
set spine_width 70.0
set column_gap 6.0
set dram_channel 12.0
set notch_share_y 0.25
set bank_master xbar_bank
set rob_master fakeregfile_128x64
set macro_halo 2.0
set station_logic_width 30.0
set tap_distance 25

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set dram_pin_share 0.3
set notch_clearance 0.1
set left_pin_margin 10.0

# power grid
set strap_pitch_m7 10.8
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# placement
set place_density 0.45
set detail_max_displacement 40
set max_fanout 64

# scan
set scan_skip_pattern {_sync\.stage1}
set scan_sync_pattern {_sync\.stage2}
set scan_core_clock clk
set scan_apb_clock apb_pclk
set scan_band_height 5.4

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 25
set rob_clock_buffer BUFx6f_ASAP7_75t_R
set rob_gate_cell ICGx3_ASAP7_75t_R
set delayed_partitions {u_bank2 u_bank3}
set partition_delay_buffer BUFx2_ASAP7_75t_R

# timing repair, in ps
set setup_margin 10
set hold_margin 10

# global route; the partitions' pins fill every second M4 and M6 track, so
# their escape needs more of those layers than the usual reserve leaves
set routing_adjustment 0.15
set pin_layer_adjustment 0.10

# detailed route: a band on M5 over the reorder macros' pin edge
set rob_pin_band 0.1

# fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# supply straps above M6, per micron as in the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
