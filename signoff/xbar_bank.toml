include = "signoff/xbar_bank.limits.toml"
design = "designs/xbar_bank.json"

[files]
synth = "build/xbar_bank/1_synth.v"
def = "build/xbar_bank/final.def"
gds = "build/xbar_bank/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xbar_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_bank.sdc"]

# port budgets; the first entry that matches a port binds
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ret_take*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
output_ns = [-0.02, 0.70]

[[timing.port]]
name = ["rst_n", "weight*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# memories
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into one chain after global placement"
