include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/tile/synth/mxu_tile.v"
def = "build/tile/final/mxu_tile.def"
gds = "build/tile/final/mxu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc", "constraints/mxu_tile_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc", "constraints/mxu_tile_drivers.sdc"]

# neighbour budgets, derived in the specification (Tile port budgets)
[[timing.port]]
name = "ab_in*"
modes = ["func", "shift"]
input_ns = [-0.099, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "ab_ctl_in*"
modes = ["func", "shift"]
input_ns = [-0.099, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "mx_rst_n"
modes = ["func", "shift"]
input_ns = [-0.099, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_in_e"
modes = ["func", "shift"]
input_ns = [-0.099, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.041, 0.350]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.041, 0.350]
output_ns = [0.0, 9.715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_e", "scan_in_w", "scan_out_e", "scan_out_w"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"

# the tile is fed only where the top's via stacks land on its M6 straps; the points are
# written by flow/feed_points.tcl into build/tile/place/feed_points.toml and copied here
[power]
sources.VDD = [["M6", 1.808, 60.484], ["M6", 12.176, 60.484], ["M6", 22.544, 60.484], ["M6", 32.912, 60.484], ["M6", 43.28, 60.484], ["M6", 53.648, 60.484], ["M6", 1.808, 54.724], ["M6", 12.176, 54.724], ["M6", 22.544, 54.724], ["M6", 32.912, 54.724], ["M6", 43.28, 54.724], ["M6", 53.648, 54.724], ["M6", 1.808, 48.964], ["M6", 12.176, 48.964], ["M6", 22.544, 48.964], ["M6", 32.912, 48.964], ["M6", 43.28, 48.964], ["M6", 53.648, 48.964], ["M6", 1.808, 43.204], ["M6", 12.176, 43.204], ["M6", 22.544, 43.204], ["M6", 32.912, 43.204], ["M6", 43.28, 43.204], ["M6", 53.648, 43.204], ["M6", 1.808, 37.444], ["M6", 12.176, 37.444], ["M6", 22.544, 37.444], ["M6", 32.912, 37.444], ["M6", 43.28, 37.444], ["M6", 53.648, 37.444], ["M6", 1.808, 31.684], ["M6", 12.176, 31.684], ["M6", 22.544, 31.684], ["M6", 32.912, 31.684], ["M6", 43.28, 31.684], ["M6", 53.648, 31.684], ["M6", 1.808, 25.924], ["M6", 12.176, 25.924], ["M6", 22.544, 25.924], ["M6", 32.912, 25.924], ["M6", 43.28, 25.924], ["M6", 53.648, 25.924], ["M6", 1.808, 20.164], ["M6", 12.176, 20.164], ["M6", 22.544, 20.164], ["M6", 32.912, 20.164], ["M6", 43.28, 20.164], ["M6", 53.648, 20.164], ["M6", 1.808, 14.404], ["M6", 12.176, 14.404], ["M6", 22.544, 14.404], ["M6", 32.912, 14.404], ["M6", 43.28, 14.404], ["M6", 53.648, 14.404], ["M6", 1.808, 8.644], ["M6", 12.176, 8.644], ["M6", 22.544, 8.644], ["M6", 32.912, 8.644], ["M6", 43.28, 8.644], ["M6", 53.648, 8.644], ["M6", 1.808, 2.884], ["M6", 12.176, 2.884], ["M6", 22.544, 2.884], ["M6", 32.912, 2.884], ["M6", 43.28, 2.884], ["M6", 53.648, 2.884]]
sources.VSS = [["M6", 1.808, 60.1], ["M6", 12.176, 60.1], ["M6", 22.544, 60.1], ["M6", 32.912, 60.1], ["M6", 43.28, 60.1], ["M6", 53.648, 60.1], ["M6", 1.808, 54.34], ["M6", 12.176, 54.34], ["M6", 22.544, 54.34], ["M6", 32.912, 54.34], ["M6", 43.28, 54.34], ["M6", 53.648, 54.34], ["M6", 1.808, 48.58], ["M6", 12.176, 48.58], ["M6", 22.544, 48.58], ["M6", 32.912, 48.58], ["M6", 43.28, 48.58], ["M6", 53.648, 48.58], ["M6", 1.808, 42.82], ["M6", 12.176, 42.82], ["M6", 22.544, 42.82], ["M6", 32.912, 42.82], ["M6", 43.28, 42.82], ["M6", 53.648, 42.82], ["M6", 1.808, 37.06], ["M6", 12.176, 37.06], ["M6", 22.544, 37.06], ["M6", 32.912, 37.06], ["M6", 43.28, 37.06], ["M6", 53.648, 37.06], ["M6", 1.808, 31.3], ["M6", 12.176, 31.3], ["M6", 22.544, 31.3], ["M6", 32.912, 31.3], ["M6", 43.28, 31.3], ["M6", 53.648, 31.3], ["M6", 1.808, 25.54], ["M6", 12.176, 25.54], ["M6", 22.544, 25.54], ["M6", 32.912, 25.54], ["M6", 43.28, 25.54], ["M6", 53.648, 25.54], ["M6", 1.808, 19.78], ["M6", 12.176, 19.78], ["M6", 22.544, 19.78], ["M6", 32.912, 19.78], ["M6", 43.28, 19.78], ["M6", 53.648, 19.78], ["M6", 1.808, 14.02], ["M6", 12.176, 14.02], ["M6", 22.544, 14.02], ["M6", 32.912, 14.02], ["M6", 43.28, 14.02], ["M6", 53.648, 14.02], ["M6", 1.808, 8.26], ["M6", 12.176, 8.26], ["M6", 22.544, 8.26], ["M6", 32.912, 8.26], ["M6", 43.28, 8.26], ["M6", 53.648, 8.26], ["M6", 1.808, 2.5], ["M6", 12.176, 2.5], ["M6", 22.544, 2.5], ["M6", 32.912, 2.5], ["M6", 43.28, 2.5], ["M6", 53.648, 2.5]]
