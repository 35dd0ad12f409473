# The flow's repair at the floorplan would otherwise pick cells of any threshold.
set_dont_use $::env(DONT_USE_CELLS)
