include = "signoff/wau_partition.limits.toml"
design = "designs/wau_partition.json"

[files]
synth = "build/wau_partition/1_synth.v"
odb = "build/wau_partition/final.odb"
gds = "build/wau_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wau_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wau_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports and ties scan_out low"

# Port budgets
# Every registered port is driven or captured by a spine register next to the partition, so each such path is
# split between the two levels: 377 ps outside for inputs and 472 ps outside for outputs.
[[timing.port]]
name = ["bank_address*", "bank_chip_enable*", "bank_write_enable*", "bank_write_data*", "slice_*", "result_credit", "rst_n", "bank_clock_enable", "slice_clock_enable"]
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = ["bank_read_data*", "result_valid", "result_data*", "result_tag*", "result_empty"]
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.472]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
