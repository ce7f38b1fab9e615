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
hold = { scan_en = 0, "u_bank0/scan_in" = 0, "u_bank1/scan_in" = 0, "u_bank2/scan_in" = 0, "u_bank3/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine flops are swapped to scan flops after the floorplan and stitched after global placement, each clk chain through one partition's chain; each partition's scan_in, tied off in synthesis, then comes from a spine flop and is read only in shift"

# weights are 4 bits wide and STATUS uses bits 8 and 5:0; Interface, section APB registers: other bits read as 0
[[allow]]
what = "constant_output"
names = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[9]",
  "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]",
  "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
  "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
  "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "bits 31:9 and 7:6 of every APB register read as 0 (Interface, section APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:4 of an APB write are ignored (Interface, section APB registers)"

# crossings: the two reset synchronizers and the weight load's handshake
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, taken only by its two-flop synchronizer in the reset block"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset.u_apb_sync.stage1"]
modes = ["func"]
reason = "asynchronous APB reset, taken only by its two-flop synchronizer in the reset block"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.load_req"]
to = ["u_weights.u_req_sync.stage1"]
gated_by = ["u_weights.reset_n"]
reason = "weight load request, a level held until acknowledged; the stages clear with the weight copy's own synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_weights.load_ack", "u_weights.running"]
to = ["u_apb.u_ack_sync.stage1", "u_apb.u_running_sync.stage1"]
gated_by = ["u_apb.reset_n"]
reason = "load acknowledge and core-running levels back to the APB block; the stages clear with its synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_issue.idle", "u_cpu.u_issue.idle", "u_nand0.u_issue.idle", "u_nand1.u_issue.idle",
  "u_ldpc.u_issue.idle", "u_dram.u_issue.idle", "u_weights.running"]
to = ["u_apb.u_idle_sync.stage1", "u_apb.u_status_running_sync.stage1"]
reason = "port idle flags and the core-running level for STATUS, one two-flop synchronizer a bit with no reset, so that the first read after an APB reset sees the present state; the bits are independent"

[[crossing]]
scheme = "qualified"
from = ["u_apb.weight_hold"]
to = ["u_weights.weight"]
reason = "held weights, still from the request until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "test enable, changed only between modes and held by case analysis in each"

# In shift the chains run on both clocks, each chain on one of them, and the
# resets stay high; nothing is captured across the clocks.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "apb_presetn"]
reason = "scan shift: resets are held high by the tester and every chain keeps to one clock (Plan, section Clocks, resets and test)"

# release 1.2's own target, 10% below release 1.1's 368.1 mW on the same workload
[[goal]]
figure = "power_mw"
max = 331
