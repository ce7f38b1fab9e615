name,figure,value
xbar,bench_backpressure_others_gbps_min,17.04
xbar,bench_bank_slots_beats_max,0.75
xbar,bench_bank_slots_beats_min,0.75
xbar,bench_cycles,20372
xbar,bench_port_beats_min,0.9973
xbar,bench_port_gbps_min,17.011
xbar,bench_port_gbps_mix8,17.034
xbar,bench_port_gbps_mixed,17.011
xbar,bench_port_gbps_read8,17.044
xbar,bench_port_gbps_single,17.035
xbar,bench_port_gbps_write8,17.044
xbar,bench_read_latency_max,9
xbar,bench_read_latency_min,9
xbar,bench_reset_exit_max,22
xbar,bench_reset_exit_min,22
xbar,bench_return_age_max,13
xbar,bench_return_take_beats_min,1
xbar,bench_weight_grant_error_max,0
xbar,bench_weight_share_error_max,0
xbar,cell_area_um2,8612.29
xbar,core_area_um2,138155
xbar,die_area_um2,243974
xbar,excepted_endpoints,144
xbar,exceptions,9
xbar,hold_slack_ns,0.010073
xbar,max_delays_ns,0.938
xbar,period_ns,0.938
xbar,power_mw,320.361
xbar,setup_slack_ns,0.015152
xbar,synth_cells,40047
xbar,timed_endpoints,51132
xbar,wire_length_um,1.2127e+06
xbar_bank,bench_backpressure_others_gbps_min,17.04
xbar_bank,bench_bank_slots_beats_max,0.75
xbar_bank,bench_bank_slots_beats_min,0.75
xbar_bank,bench_cycles,20372
xbar_bank,bench_port_beats_min,0.9973
xbar_bank,bench_port_gbps_min,17.011
xbar_bank,bench_port_gbps_mix8,17.034
xbar_bank,bench_port_gbps_mixed,17.011
xbar_bank,bench_port_gbps_read8,17.044
xbar_bank,bench_port_gbps_single,17.035
xbar_bank,bench_port_gbps_write8,17.044
xbar_bank,bench_read_latency_max,9
xbar_bank,bench_read_latency_min,9
xbar_bank,bench_reset_exit_max,22
xbar_bank,bench_reset_exit_min,22
xbar_bank,bench_return_age_max,13
xbar_bank,bench_return_take_beats_min,1
xbar_bank,bench_weight_grant_error_max,0
xbar_bank,bench_weight_share_error_max,0
xbar_bank,cell_area_um2,11749.6
xbar_bank,core_area_um2,36234.2
xbar_bank,die_area_um2,37064.5
xbar_bank,excepted_endpoints,0
xbar_bank,exceptions,1
xbar_bank,hold_slack_ns,0.009753
xbar_bank,period_ns,0.938
xbar_bank,power_mw,49.3633
xbar_bank,setup_slack_ns,0.007452
xbar_bank,synth_cells,53028
xbar_bank,timed_endpoints,60800
xbar_bank,wire_length_um,913831
xbar_eco,bench_backpressure_others_gbps_min,17.04
xbar_eco,bench_bank_slots_beats_max,0.75
xbar_eco,bench_bank_slots_beats_min,0.75
xbar_eco,bench_cycles,20372
xbar_eco,bench_port_beats_min,0.9973
xbar_eco,bench_port_gbps_min,17.011
xbar_eco,bench_port_gbps_mix8,17.034
xbar_eco,bench_port_gbps_mixed,17.011
xbar_eco,bench_port_gbps_read8,17.044
xbar_eco,bench_port_gbps_single,17.035
xbar_eco,bench_port_gbps_write8,17.044
xbar_eco,bench_read_latency_max,9
xbar_eco,bench_read_latency_min,9
xbar_eco,bench_reset_exit_max,22
xbar_eco,bench_reset_exit_min,22
xbar_eco,bench_return_age_max,13
xbar_eco,bench_return_take_beats_min,1
xbar_eco,bench_weight_grant_error_max,0
xbar_eco,bench_weight_share_error_max,0
xbar_eco,cell_area_um2,8453.27
xbar_eco,core_area_um2,138155
xbar_eco,die_area_um2,243974
xbar_eco,excepted_endpoints,144
xbar_eco,exceptions,9
xbar_eco,hold_slack_ns,0.009724
xbar_eco,max_delays_ns,0.938
xbar_eco,period_ns,0.938
xbar_eco,power_mw,368.133
xbar_eco,setup_slack_ns,0.0129
xbar_eco,synth_cells,40063
xbar_eco,timed_endpoints,51108
xbar_eco,wire_length_um,1.21349e+06
