include = "signoff/mxu.limits.toml"
design = "$design"

# design may be set to the frozen one (-D design=design.json) to see the change's netlist fail
# the RTL comparison
[vars]
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/mxu.v"
def = "build/metal/final/mxu.def"
gds = "build/metal/final/mxu.gds"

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

# the top is fed at the chip's bumps on its M9 straps, a 43.2 um grid for each rail with each bump
# as five points along 16 um of its strap; the points are written by flow/top_post_pdn.tcl into
# build/top/place/feed_points.toml and copied here
[power]
sources.VDD = [["M9", 7.2, 13.6], ["M9", 7.2, 17.6], ["M9", 7.2, 21.6], ["M9", 7.2, 25.6], ["M9", 7.2, 29.6], ["M9", 7.2, 56.8], ["M9", 7.2, 60.8], ["M9", 7.2, 64.8], ["M9", 7.2, 68.8], ["M9", 7.2, 72.8], ["M9", 7.2, 100.0], ["M9", 7.2, 104.0], ["M9", 7.2, 108.0], ["M9", 7.2, 112.0], ["M9", 7.2, 116.0], ["M9", 7.2, 143.2], ["M9", 7.2, 147.2], ["M9", 7.2, 151.2], ["M9", 7.2, 155.2], ["M9", 7.2, 159.2], ["M9", 7.2, 186.4], ["M9", 7.2, 190.4], ["M9", 7.2, 194.4], ["M9", 7.2, 198.4], ["M9", 7.2, 202.4], ["M9", 7.2, 229.6], ["M9", 7.2, 233.6], ["M9", 7.2, 237.6], ["M9", 7.2, 241.6], ["M9", 7.2, 245.6], ["M9", 50.4, 13.6], ["M9", 50.4, 17.6], ["M9", 50.4, 21.6], ["M9", 50.4, 25.6], ["M9", 50.4, 29.6], ["M9", 50.4, 56.8], ["M9", 50.4, 60.8], ["M9", 50.4, 64.8], ["M9", 50.4, 68.8], ["M9", 50.4, 72.8], ["M9", 50.4, 100.0], ["M9", 50.4, 104.0], ["M9", 50.4, 108.0], ["M9", 50.4, 112.0], ["M9", 50.4, 116.0], ["M9", 50.4, 143.2], ["M9", 50.4, 147.2], ["M9", 50.4, 151.2], ["M9", 50.4, 155.2], ["M9", 50.4, 159.2], ["M9", 50.4, 186.4], ["M9", 50.4, 190.4], ["M9", 50.4, 194.4], ["M9", 50.4, 198.4], ["M9", 50.4, 202.4], ["M9", 50.4, 229.6], ["M9", 50.4, 233.6], ["M9", 50.4, 237.6], ["M9", 50.4, 241.6], ["M9", 50.4, 245.6], ["M9", 93.6, 13.6], ["M9", 93.6, 17.6], ["M9", 93.6, 21.6], ["M9", 93.6, 25.6], ["M9", 93.6, 29.6], ["M9", 93.6, 56.8], ["M9", 93.6, 60.8], ["M9", 93.6, 64.8], ["M9", 93.6, 68.8], ["M9", 93.6, 72.8], ["M9", 93.6, 100.0], ["M9", 93.6, 104.0], ["M9", 93.6, 108.0], ["M9", 93.6, 112.0], ["M9", 93.6, 116.0], ["M9", 93.6, 143.2], ["M9", 93.6, 147.2], ["M9", 93.6, 151.2], ["M9", 93.6, 155.2], ["M9", 93.6, 159.2], ["M9", 93.6, 186.4], ["M9", 93.6, 190.4], ["M9", 93.6, 194.4], ["M9", 93.6, 198.4], ["M9", 93.6, 202.4], ["M9", 93.6, 229.6], ["M9", 93.6, 233.6], ["M9", 93.6, 237.6], ["M9", 93.6, 241.6], ["M9", 93.6, 245.6], ["M9", 136.8, 13.6], ["M9", 136.8, 17.6], ["M9", 136.8, 21.6], ["M9", 136.8, 25.6], ["M9", 136.8, 29.6], ["M9", 136.8, 56.8], ["M9", 136.8, 60.8], ["M9", 136.8, 64.8], ["M9", 136.8, 68.8], ["M9", 136.8, 72.8], ["M9", 136.8, 100.0], ["M9", 136.8, 104.0], ["M9", 136.8, 108.0], ["M9", 136.8, 112.0], ["M9", 136.8, 116.0], ["M9", 136.8, 143.2], ["M9", 136.8, 147.2], ["M9", 136.8, 151.2], ["M9", 136.8, 155.2], ["M9", 136.8, 159.2], ["M9", 136.8, 186.4], ["M9", 136.8, 190.4], ["M9", 136.8, 194.4], ["M9", 136.8, 198.4], ["M9", 136.8, 202.4], ["M9", 136.8, 229.6], ["M9", 136.8, 233.6], ["M9", 136.8, 237.6], ["M9", 136.8, 241.6], ["M9", 136.8, 245.6], ["M9", 180.0, 13.6], ["M9", 180.0, 17.6], ["M9", 180.0, 21.6], ["M9", 180.0, 25.6], ["M9", 180.0, 29.6], ["M9", 180.0, 56.8], ["M9", 180.0, 60.8], ["M9", 180.0, 64.8], ["M9", 180.0, 68.8], ["M9", 180.0, 72.8], ["M9", 180.0, 100.0], ["M9", 180.0, 104.0], ["M9", 180.0, 108.0], ["M9", 180.0, 112.0], ["M9", 180.0, 116.0], ["M9", 180.0, 143.2], ["M9", 180.0, 147.2], ["M9", 180.0, 151.2], ["M9", 180.0, 155.2], ["M9", 180.0, 159.2], ["M9", 180.0, 186.4], ["M9", 180.0, 190.4], ["M9", 180.0, 194.4], ["M9", 180.0, 198.4], ["M9", 180.0, 202.4], ["M9", 180.0, 229.6], ["M9", 180.0, 233.6], ["M9", 180.0, 237.6], ["M9", 180.0, 241.6], ["M9", 180.0, 245.6], ["M9", 223.2, 13.6], ["M9", 223.2, 17.6], ["M9", 223.2, 21.6], ["M9", 223.2, 25.6], ["M9", 223.2, 29.6], ["M9", 223.2, 56.8], ["M9", 223.2, 60.8], ["M9", 223.2, 64.8], ["M9", 223.2, 68.8], ["M9", 223.2, 72.8], ["M9", 223.2, 100.0], ["M9", 223.2, 104.0], ["M9", 223.2, 108.0], ["M9", 223.2, 112.0], ["M9", 223.2, 116.0], ["M9", 223.2, 143.2], ["M9", 223.2, 147.2], ["M9", 223.2, 151.2], ["M9", 223.2, 155.2], ["M9", 223.2, 159.2], ["M9", 223.2, 186.4], ["M9", 223.2, 190.4], ["M9", 223.2, 194.4], ["M9", 223.2, 198.4], ["M9", 223.2, 202.4], ["M9", 223.2, 229.6], ["M9", 223.2, 233.6], ["M9", 223.2, 237.6], ["M9", 223.2, 241.6], ["M9", 223.2, 245.6], ["M9", 266.4, 13.6], ["M9", 266.4, 17.6], ["M9", 266.4, 21.6], ["M9", 266.4, 25.6], ["M9", 266.4, 29.6], ["M9", 266.4, 56.8], ["M9", 266.4, 60.8], ["M9", 266.4, 64.8], ["M9", 266.4, 68.8], ["M9", 266.4, 72.8], ["M9", 266.4, 100.0], ["M9", 266.4, 104.0], ["M9", 266.4, 108.0], ["M9", 266.4, 112.0], ["M9", 266.4, 116.0], ["M9", 266.4, 143.2], ["M9", 266.4, 147.2], ["M9", 266.4, 151.2], ["M9", 266.4, 155.2], ["M9", 266.4, 159.2], ["M9", 266.4, 186.4], ["M9", 266.4, 190.4], ["M9", 266.4, 194.4], ["M9", 266.4, 198.4], ["M9", 266.4, 202.4], ["M9", 266.4, 229.6], ["M9", 266.4, 233.6], ["M9", 266.4, 237.6], ["M9", 266.4, 241.6], ["M9", 266.4, 245.6], ["M9", 309.6, 13.6], ["M9", 309.6, 17.6], ["M9", 309.6, 21.6], ["M9", 309.6, 25.6], ["M9", 309.6, 29.6], ["M9", 309.6, 56.8], ["M9", 309.6, 60.8], ["M9", 309.6, 64.8], ["M9", 309.6, 68.8], ["M9", 309.6, 72.8], ["M9", 309.6, 100.0], ["M9", 309.6, 104.0], ["M9", 309.6, 108.0], ["M9", 309.6, 112.0], ["M9", 309.6, 116.0], ["M9", 309.6, 143.2], ["M9", 309.6, 147.2], ["M9", 309.6, 151.2], ["M9", 309.6, 155.2], ["M9", 309.6, 159.2], ["M9", 309.6, 186.4], ["M9", 309.6, 190.4], ["M9", 309.6, 194.4], ["M9", 309.6, 198.4], ["M9", 309.6, 202.4], ["M9", 309.6, 229.6], ["M9", 309.6, 233.6], ["M9", 309.6, 237.6], ["M9", 309.6, 241.6], ["M9", 309.6, 245.6]]
sources.VSS = [["M9", 4.0, 35.2], ["M9", 4.0, 39.2], ["M9", 4.0, 43.2], ["M9", 4.0, 47.2], ["M9", 4.0, 51.2], ["M9", 4.0, 78.4], ["M9", 4.0, 82.4], ["M9", 4.0, 86.4], ["M9", 4.0, 90.4], ["M9", 4.0, 94.4], ["M9", 4.0, 121.6], ["M9", 4.0, 125.6], ["M9", 4.0, 129.6], ["M9", 4.0, 133.6], ["M9", 4.0, 137.6], ["M9", 4.0, 164.8], ["M9", 4.0, 168.8], ["M9", 4.0, 172.8], ["M9", 4.0, 176.8], ["M9", 4.0, 180.8], ["M9", 4.0, 208.0], ["M9", 4.0, 212.0], ["M9", 4.0, 216.0], ["M9", 4.0, 220.0], ["M9", 4.0, 224.0], ["M9", 4.0, 251.2], ["M9", 4.0, 255.2], ["M9", 4.0, 259.2], ["M9", 4.0, 263.2], ["M9", 4.0, 267.2], ["M9", 47.2, 35.2], ["M9", 47.2, 39.2], ["M9", 47.2, 43.2], ["M9", 47.2, 47.2], ["M9", 47.2, 51.2], ["M9", 47.2, 78.4], ["M9", 47.2, 82.4], ["M9", 47.2, 86.4], ["M9", 47.2, 90.4], ["M9", 47.2, 94.4], ["M9", 47.2, 121.6], ["M9", 47.2, 125.6], ["M9", 47.2, 129.6], ["M9", 47.2, 133.6], ["M9", 47.2, 137.6], ["M9", 47.2, 164.8], ["M9", 47.2, 168.8], ["M9", 47.2, 172.8], ["M9", 47.2, 176.8], ["M9", 47.2, 180.8], ["M9", 47.2, 208.0], ["M9", 47.2, 212.0], ["M9", 47.2, 216.0], ["M9", 47.2, 220.0], ["M9", 47.2, 224.0], ["M9", 47.2, 251.2], ["M9", 47.2, 255.2], ["M9", 47.2, 259.2], ["M9", 47.2, 263.2], ["M9", 47.2, 267.2], ["M9", 90.4, 35.2], ["M9", 90.4, 39.2], ["M9", 90.4, 43.2], ["M9", 90.4, 47.2], ["M9", 90.4, 51.2], ["M9", 90.4, 78.4], ["M9", 90.4, 82.4], ["M9", 90.4, 86.4], ["M9", 90.4, 90.4], ["M9", 90.4, 94.4], ["M9", 90.4, 121.6], ["M9", 90.4, 125.6], ["M9", 90.4, 129.6], ["M9", 90.4, 133.6], ["M9", 90.4, 137.6], ["M9", 90.4, 164.8], ["M9", 90.4, 168.8], ["M9", 90.4, 172.8], ["M9", 90.4, 176.8], ["M9", 90.4, 180.8], ["M9", 90.4, 208.0], ["M9", 90.4, 212.0], ["M9", 90.4, 216.0], ["M9", 90.4, 220.0], ["M9", 90.4, 224.0], ["M9", 90.4, 251.2], ["M9", 90.4, 255.2], ["M9", 90.4, 259.2], ["M9", 90.4, 263.2], ["M9", 90.4, 267.2], ["M9", 133.6, 35.2], ["M9", 133.6, 39.2], ["M9", 133.6, 43.2], ["M9", 133.6, 47.2], ["M9", 133.6, 51.2], ["M9", 133.6, 78.4], ["M9", 133.6, 82.4], ["M9", 133.6, 86.4], ["M9", 133.6, 90.4], ["M9", 133.6, 94.4], ["M9", 133.6, 121.6], ["M9", 133.6, 125.6], ["M9", 133.6, 129.6], ["M9", 133.6, 133.6], ["M9", 133.6, 137.6], ["M9", 133.6, 164.8], ["M9", 133.6, 168.8], ["M9", 133.6, 172.8], ["M9", 133.6, 176.8], ["M9", 133.6, 180.8], ["M9", 133.6, 208.0], ["M9", 133.6, 212.0], ["M9", 133.6, 216.0], ["M9", 133.6, 220.0], ["M9", 133.6, 224.0], ["M9", 133.6, 251.2], ["M9", 133.6, 255.2], ["M9", 133.6, 259.2], ["M9", 133.6, 263.2], ["M9", 133.6, 267.2], ["M9", 176.8, 35.2], ["M9", 176.8, 39.2], ["M9", 176.8, 43.2], ["M9", 176.8, 47.2], ["M9", 176.8, 51.2], ["M9", 176.8, 78.4], ["M9", 176.8, 82.4], ["M9", 176.8, 86.4], ["M9", 176.8, 90.4], ["M9", 176.8, 94.4], ["M9", 176.8, 121.6], ["M9", 176.8, 125.6], ["M9", 176.8, 129.6], ["M9", 176.8, 133.6], ["M9", 176.8, 137.6], ["M9", 176.8, 164.8], ["M9", 176.8, 168.8], ["M9", 176.8, 172.8], ["M9", 176.8, 176.8], ["M9", 176.8, 180.8], ["M9", 176.8, 208.0], ["M9", 176.8, 212.0], ["M9", 176.8, 216.0], ["M9", 176.8, 220.0], ["M9", 176.8, 224.0], ["M9", 176.8, 251.2], ["M9", 176.8, 255.2], ["M9", 176.8, 259.2], ["M9", 176.8, 263.2], ["M9", 176.8, 267.2], ["M9", 220.0, 35.2], ["M9", 220.0, 39.2], ["M9", 220.0, 43.2], ["M9", 220.0, 47.2], ["M9", 220.0, 51.2], ["M9", 220.0, 78.4], ["M9", 220.0, 82.4], ["M9", 220.0, 86.4], ["M9", 220.0, 90.4], ["M9", 220.0, 94.4], ["M9", 220.0, 121.6], ["M9", 220.0, 125.6], ["M9", 220.0, 129.6], ["M9", 220.0, 133.6], ["M9", 220.0, 137.6], ["M9", 220.0, 164.8], ["M9", 220.0, 168.8], ["M9", 220.0, 172.8], ["M9", 220.0, 176.8], ["M9", 220.0, 180.8], ["M9", 220.0, 208.0], ["M9", 220.0, 212.0], ["M9", 220.0, 216.0], ["M9", 220.0, 220.0], ["M9", 220.0, 224.0], ["M9", 220.0, 251.2], ["M9", 220.0, 255.2], ["M9", 220.0, 259.2], ["M9", 220.0, 263.2], ["M9", 220.0, 267.2], ["M9", 263.2, 35.2], ["M9", 263.2, 39.2], ["M9", 263.2, 43.2], ["M9", 263.2, 47.2], ["M9", 263.2, 51.2], ["M9", 263.2, 78.4], ["M9", 263.2, 82.4], ["M9", 263.2, 86.4], ["M9", 263.2, 90.4], ["M9", 263.2, 94.4], ["M9", 263.2, 121.6], ["M9", 263.2, 125.6], ["M9", 263.2, 129.6], ["M9", 263.2, 133.6], ["M9", 263.2, 137.6], ["M9", 263.2, 164.8], ["M9", 263.2, 168.8], ["M9", 263.2, 172.8], ["M9", 263.2, 176.8], ["M9", 263.2, 180.8], ["M9", 263.2, 208.0], ["M9", 263.2, 212.0], ["M9", 263.2, 216.0], ["M9", 263.2, 220.0], ["M9", 263.2, 224.0], ["M9", 263.2, 251.2], ["M9", 263.2, 255.2], ["M9", 263.2, 259.2], ["M9", 263.2, 263.2], ["M9", 263.2, 267.2], ["M9", 306.4, 35.2], ["M9", 306.4, 39.2], ["M9", 306.4, 43.2], ["M9", 306.4, 47.2], ["M9", 306.4, 51.2], ["M9", 306.4, 78.4], ["M9", 306.4, 82.4], ["M9", 306.4, 86.4], ["M9", 306.4, 90.4], ["M9", 306.4, 94.4], ["M9", 306.4, 121.6], ["M9", 306.4, 125.6], ["M9", 306.4, 129.6], ["M9", 306.4, 133.6], ["M9", 306.4, 137.6], ["M9", 306.4, 164.8], ["M9", 306.4, 168.8], ["M9", 306.4, 172.8], ["M9", 306.4, 176.8], ["M9", 306.4, 180.8], ["M9", 306.4, 208.0], ["M9", 306.4, 212.0], ["M9", 306.4, 216.0], ["M9", 306.4, 220.0], ["M9", 306.4, 224.0], ["M9", 306.4, 251.2], ["M9", 306.4, 255.2], ["M9", 306.4, 259.2], ["M9", 306.4, 263.2], ["M9", 306.4, 267.2]]

# a change in metal alone on release 1.4's routed top
# The start is that top as make rebuilds it. Masks M1 to M4 and V1 to V3 may change; the base
# layers, V4 and every layer above stay as released.
[frozen]
start = "build/metal/start/mxu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the change's own targets: no cell added, removed, resized or moved, and only its 14 nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14
