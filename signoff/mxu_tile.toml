include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/tile/synth/mxu_tile.v"
def = "build/tile/final/mxu_tile.def"
gds = "build/tile/final/mxu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_e", "scan_in_w", "scan_out_e", "scan_out_w"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"
