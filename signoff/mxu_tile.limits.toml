kind = "block"
kit = "asap7"
cells = 29400

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"
min = 4025.5
max = 4026.3

[[goal]]
figure = "power_mw"
max = 6.5
