include = ["signoff/wau_top.limits.toml", "signoff/wau_top.power.toml"]
design = "design.json"

# cfg_clk is clk divided by two outside the block, with its rising edges on every other clk edge
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/wau_top/1_synth.v"
odb = "build/wau_top/final.odb"
gds = "build/wau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wau_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "wau_partition"
lef = "build/wau_partition/wau_partition.lef"
gds = "build/wau_partition/final.gds"
lib = { slow = "build/wau_partition/wau_partition_slow.lib", fast = "build/wau_partition/wau_partition_fast.lib", typical = "build/wau_partition/wau_partition_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain for half a period where it crosses a level or a clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports and ties scan_out low"

# Port budgets of the ports that the specification leaves open
[[timing.port]]
name = ["result_ready"]
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = ["token_ready", "query_ready"]
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.189]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.189]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
