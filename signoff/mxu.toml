include = "signoff/mxu.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/mxu.v"
def = "build/top/final/mxu.def"
gds = "build/top/final/mxu.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_shift.sdc"]

[[macro]]
name = "mxu_tile"
lef = "build/tile/views/mxu_tile.lef"
gds = "build/tile/final/mxu_tile.gds"
lib = { slow = "build/tile/views/mxu_tile_ss.lib", typical = "build/tile/views/mxu_tile_tt.lib", fast = "build/tile/views/mxu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"
