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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "the AXI4-Lite registers are at most 8 bits wide, so read data above bit 7 is always 0, and the only responses are OKAY (0b00) and SLVERR (0b10), whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded; the registers are at most 8 bits wide, so write data above bit 7 and its byte strobes are not read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously outside and released through the core reset synchronizer (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_config_reset_sync.first_stage"]
modes = ["func"]
reason = "cfg_rst_n is asserted asynchronously outside and released through the configuration reset synchronizer (specification, Resets)"

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports, ties scan_out low and ties the partitions' scan inputs low, which the layout drives from lockup latches; inside each partition a scan input reaches only the SI pins of scan flip-flops, which scan_en at 0 deselects, so the comparison holds it at 0"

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
