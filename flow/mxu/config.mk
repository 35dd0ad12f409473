PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = mxu
export DESIGN_NICKNAME = mxu
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(PROJECT)/build/top/synth/mxu.v
export SDC_FILE = $(PROJECT)/constraints/mxu_flow.sdc

# libraries, with the placed tile's views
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
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = scan_in[4] scan_out[4] north scan_in[5] scan_out[5] south
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/post_place.tcl
