# Staging-buffer crossbar, assembled subsystem: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                  # spine logic at this level; twice its 16,000-cell estimate

[limits]
ir_drop_pct = 2.0              # 2% of the 3% rail budget; the bank partition takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5        # each reorder macro at full rate; the partitions count with their own runs

[timing]
max_delay_ns = 0.938           # bound on clock-domain crossings and asynchronous inputs

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets by interface, functional mode
[[timing.port]]
name = ["host_*", "cpu_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["nand0_*", "nand1_*", "ldpc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test and reset ports in functional mode, drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_port_gbps_min"
min = 17.0

[[goal]]
figure = "bench_read_latency_max"
max = 11

# outline at RTL freeze: two 48% partitions in columns across the spine, the column gap,
# the DRAM channel and the notch give a bounding box of 493.24 x 494.64 um
[[goal]]
figure = "die_area_um2"
max = 244000
