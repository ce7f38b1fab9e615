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
