PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(PROJECT)/build/tile/synth/mxu_tile.v
export SDC_FILE = $(PROJECT)/constraints/mxu_tile_flow.sdc

# libraries
# LVT gives the flip-flops, clock buffers and logic, SLVT the repairs' fast cells; RVT is loaded
# for the port drivers and the clock-gate wrapper, and repair may not use it.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# 63.45 um square holds the synthesized tile at 56% with its scan flip-flops and taps; with
# channels of 5.67 um the pitch is 69.12 um, a multiple of 8.64 um and of 1.728 um.
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/dont_use.tcl
export DIE_AREA = 0 0 63.45 63.45
export CORE_AREA = 0 0 63.45 63.45
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT)/flow/taps.tcl
export PDN_TCL = $(PROJECT)/flow/tile_pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/tile_post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# No port buffers: every output is driven by a register beside its edge and every input reaches
# registers through at most a multiplexer, so a buffer on each port costs power and serves nothing.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = scan_in_e scan_out_e north scan_in_w scan_out_w south
# Spare cells for changes in metal alone stand in a 4 x 4 grid of clusters, clear of a band along
# each edge that holds the pins and the registers beside them. They join the chains.
export SPARE_GRID = 4 4
export SPARE_EDGE_KEEPOUT = 3.0
export SPARE_CLOCK_PORT = mx_clk
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/tile_post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/post_place.tcl

# clock tree
# The tile's share of the skew budget is 30 ps. A slew aim of 55 ps at SS reads about 40 ps at TT.
# Repair waits for the hook after the tree, which reads the constraints again behind the tree,
# with the neighbours' drivers.
export PRE_CTS_TCL = $(PROJECT)/flow/tile_clock_tree.tcl
export TILE_CLOCK_SKEW_PS = 30
export TILE_CLOCK_SLEW_PS = 55
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(SDC_FILE) $(PROJECT)/constraints/mxu_tile_drivers.sdc
export POST_CTS_TCL = $(PROJECT)/flow/tile_post_cts.tcl

# repair
# Sign-off extracts the routed tile afresh and the top times it flat later, where hold inside a block
# reads a few ps worse, so hold is repaired 10 ps past zero at both corners.
export HOLD_SLACK_MARGIN = 10
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
# The repair on global routes takes the delay cells for hold too.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/tile_post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/tile_post_drt.tcl

# fill
# The platform's filler and decap cells of every flavour loaded: a gap next to an SLVT cell takes an
# SLVT filler, for the implant.
export POST_FILLCELL_TCL = $(PROJECT)/flow/tile_post_fill.tcl
