include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"

# views of the routed partition; -D bank_views=build/xbar/bank takes those of the placed one
[vars]
bank_views = "build/xbar_bank/views"

[files]
synth = "build/xbar/1_synth.v"
def = "build/xbar/final.def"
gds = "build/xbar/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.sdc"]

# hardened partition, four copies
[[macro]]
name = "xbar_bank"
lef = "$bank_views/xbar_bank.lef"
gds = "build/xbar_bank/final.gds"
lib = { slow = "$bank_views/xbar_bank_ss.lib", typical = "$bank_views/xbar_bank_tt.lib", fast = "$bank_views/xbar_bank_ff.lib" }

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine flops are swapped to scan flops after the floorplan and stitched after global placement, each clk chain through one partition's chain"
