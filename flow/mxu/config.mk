PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = mxu
export DESIGN_NICKNAME = mxu
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(PROJECT)/build/top/synth/mxu.v
export SDC_FILE = $(PROJECT)/constraints/mxu_flow.sdc

# libraries, with the tile's views
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PROJECT)/build/tile/views/mxu_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT)/build/tile/views/mxu_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT)/build/tile/views/mxu_tile_ff.lib

# floorplan
# The strip fills the west 30.618 um. Tile (3, 0) has its corner at 36.288 um, 8.64 um, and the tiles
# step by 69.12 um both ways, which leaves channels of 5.67 um and margins of 5.994 um (east),
# 5.94 um (north) and 8.64 um (south).
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/dont_use.tcl
export DIE_AREA = 0 0 313.092 285.39
export CORE_AREA = 0 0 313.092 285.39
export TILE_ORIGIN = 36.288 8.64
export TILE_PITCH = 69.12 69.12
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/top_post_floorplan.tcl
export TAPCELL_TCL = $(PROJECT)/flow/taps.tcl
export PDN_TCL = $(PROJECT)/flow/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/top_post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# No port buffers: every input reaches a port register with no logic between and every output
# leaves a register.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = scan_in[4] scan_out[4] north scan_in[5] scan_out[5] south
# The strip's ends of the nets to tile column 0 are fixed at its east edge before the scan chains
# are stitched by location.
# The strip's spare cells stand in one column of sixteen clusters along its middle, clear of the
# ports' band and of the fixed cells at its east edge.
export SPARE_GRID = 1 16
export SPARE_EDGE_KEEPOUT = 3.0
export SPARE_CLOCK_PORT = mx_clk
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/top_post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/post_place.tcl

# clock tree
# The tree builder makes the strip's tree alone. The H-tree to the tiles and the strip's matching
# branch are built behind it by script, from the insertion delay in the tile's view figures. The
# constraints are read again behind the tree, so repair waits for the hook.
export PRE_CTS_TCL = $(PROJECT)/flow/top_pre_cts.tcl
export STRIP_CLOCK_SKEW_PS = 30
export STRIP_CLOCK_SLEW_PS = 55
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT)/flow/top_post_cts.tcl
export TILE_FIGURES_SS = $(PROJECT)/build/tile/views/mxu_tile_ss_figures.txt
export TILE_FIGURES_FF = $(PROJECT)/build/tile/views/mxu_tile_ff_figures.txt

# repair
# Hold is repaired 6 ps past zero at both corners. Two builds of one commit are identical, so the
# margin covers what differs between the repair's timing and sign-off's: the extraction's via
# resistances, and fast-corner hold read in a session that holds both corners. The last repair, on
# the routed top, takes its margin under a name of its own, because the flow drops
# HOLD_SLACK_MARGIN before detailed routing. That margin is 10 ps, since the L2 wires on the held
# M7 tracks move the strip's clock pins by up to 6 ps at FF. Each strip register adds the hold slack
# that it loses at FF when those tracks are filled, timed flat with the routed tile
# (flow/top_m7_hold_margin.tcl).
export HOLD_SLACK_MARGIN = 6
export ROUTED_HOLD_SLACK_MARGIN = 10
export TILE_FINAL_DEF = $(PROJECT)/build/tile/final/mxu_tile.def
export TILE_FINAL_NETLIST = $(PROJECT)/build/tile/final/mxu_tile.v
export FUNC_SDC = $(PROJECT)/constraints/mxu_func.sdc
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/top_post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/top_post_drt.tcl

# final layout, with the tile's layout merged into the GDS
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/top_pre_final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/top_post_final.tcl
export ADDITIONAL_GDS = $(PROJECT)/build/tile/final/mxu_tile.gds
