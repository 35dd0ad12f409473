kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "mx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "mx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "op_ready"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# scan_in carries data only in shift mode, which times it at 10 ns; in func mode scan_en is held
# low and its budget is the test wrapper's launch and wire to the block's edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_products_per_cycle"
min = 59.0

[[goal]]
figure = "bench_column_latency_cycles"
max = 30

[[goal]]
figure = "die_area_um2"
min = 89353.0
max = 89354.0

[[goal]]
figure = "power_mw"
max = 110.0
