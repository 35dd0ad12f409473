export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all check model ci-layout check-floorplan-tile check-floorplan-top early-tile early-top
all: top-place

# the README's test command, as run in continuous integration
check:
	scripts/check.sh

# reference model against the hand-worked cases and exact arithmetic
model: model-cases

# what CI runs of the layout
ci-layout: tile-place tile-equivalence check-floorplan-tile early-tile early-top

# floorplan and scan rules
check_floorplan = CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_FLOORPLAN=$(2) CHECK_PLACED=$(3) \
	CHECK_LEFS="$(KIT_LEFS) $(4)" openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-tile: build/tile/place/mxu_tile.def
	$(call check_floorplan,mxu_tile,$(tile_results)/2_4_floorplan_pdn.def,build/tile/place/mxu_tile.def)

check-floorplan-top: build/top/place/mxu.def
	$(call check_floorplan,mxu,$(top_results)/2_4_floorplan_pdn.def,build/top/place/mxu.def,build/tile/views/mxu_tile.lef)

# sign-off's early checks: the placed tile, and the top's synthesized netlist
early-tile: build/tile/place/mxu_tile.def
	signoff run signoff/mxu_tile.toml --early build/tile/place/mxu_tile.def

early-top: build/top/synth/mxu.v
	signoff run signoff/mxu.toml --early build/top/synth/mxu.v

include tools/flow.mk
-include tools/sim.mk
-include tools/top.mk
-include mk/measure.mk
-include tools/scan.mk

# layout pictures for the run records
picture = PICTURE_LEFS="$(KIT_LEFS) $(4)" PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) PICTURE_WIDTH=$(3) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(2).log 2>&1

.PHONY: pictures
pictures: build/top/place/mxu.def build/tile/place/mxu_tile.def
	@mkdir -p build/pictures
	$(call picture,build/top/place/mxu.def,build/pictures/mxu_placed.png,700,build/tile/views/mxu_tile.lef)
	$(call picture,build/tile/place/mxu_tile.def,build/pictures/mxu_tile_placed.png,500,)

.PHONY: pictures-routed
pictures-routed: build/top/final/mxu.def build/tile/final/mxu_tile.def
	@mkdir -p build/pictures
	$(call picture,build/top/final/mxu.def,build/pictures/mxu_routed.png,700,build/tile/views/mxu_tile.lef)
	$(call picture,build/tile/final/mxu_tile.def,build/pictures/mxu_tile_routed.png,500,)

# hand-off views: GDS, LEF, Liberty, netlist, parasitics and constraints of both levels
HANDOFF := build/handoff

.PHONY: handoff
handoff: build/top/final/mxu.gds build/tile/final/mxu_tile.gds $(TILE_VIEWS)
	@mkdir -p $(HANDOFF)
	cp build/top/final/mxu.gds build/top/final/mxu.v build/top/final/mxu.def $(HANDOFF)/
	cp $(top_results)/6_final.spef $(HANDOFF)/mxu.spef
	cp build/tile/final/mxu_tile.gds build/tile/final/mxu_tile.v $(HANDOFF)/
	cp $(tile_results)/6_final.spef $(HANDOFF)/mxu_tile.spef
	cp $(TILE_VIEWS) $(HANDOFF)/
	cp constraints/mxu_func.sdc constraints/mxu_shift.sdc $(HANDOFF)/
	@ls $(HANDOFF)

# the whole sign-off: every level to GDS, the sign-off command at each level, then the
# project's own measurements
.PHONY: signoff
signoff: handoff
	signoff run signoff/mxu_tile.toml -j $(NUM_CORES)
	signoff run signoff/mxu.toml -j $(NUM_CORES)
	$(MAKE) measure scan-shift reset-x-final
