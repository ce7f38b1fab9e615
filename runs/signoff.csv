name,figure,value
xbar_bank,bench_backpressure_others_gbps_min,17.058
xbar_bank,bench_cycles,20304
xbar_bank,bench_port_beats_min,0.9981
xbar_bank,bench_port_gbps_min,17.025
xbar_bank,bench_port_gbps_mix8,17.035
xbar_bank,bench_port_gbps_mixed,17.025
xbar_bank,bench_port_gbps_read8,17.035
xbar_bank,bench_port_gbps_single,17.03
xbar_bank,bench_port_gbps_write8,17.039
xbar_bank,bench_read_latency_max,9
xbar_bank,bench_read_latency_min,9
xbar_bank,bench_reset_exit_max,22
xbar_bank,bench_reset_exit_min,22
xbar_bank,bench_weight_grant_error_max,0
xbar_bank,bench_weight_share_error_max,0
xbar_bank,cell_area_um2,11758.3
xbar_bank,core_area_um2,36234.2
xbar_bank,die_area_um2,37064.5
xbar_bank,excepted_endpoints,0
xbar_bank,exceptions,1
xbar_bank,hold_slack_ns,0.009575
xbar_bank,period_ns,0.938
xbar_bank,power_mw,56.7327
xbar_bank,setup_slack_ns,0.006136
xbar_bank,synth_cells,53028
xbar_bank,timed_endpoints,60806
xbar_bank,wire_length_um,910800
