# Bank partition of the staging-buffer crossbar: the specification's limits.
kind = "block"
kit = "asap7"
cells = 42000                  # twice the 21,000-cell estimate of one partition

[limits]
ir_drop_pct = 1.0              # 1% of the 3% rail budget; the assembled subsystem takes the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0           # each bank macro at full rate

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

# outline at RTL freeze: 210.55 x 176.04 um holds the routed partition at 48% utilization
[[goal]]
figure = "die_area_um2"
max = 37070
