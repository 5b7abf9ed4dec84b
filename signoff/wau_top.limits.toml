kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["token_*", "query_*"]
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "sustained_share_of_peak"
value = "bench_keys_per_cycle / bench_peak_keys_per_cycle"
min = 0.75

[[goal]]
figure = "die_area_um2"
max = 123600
