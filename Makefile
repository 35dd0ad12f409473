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

include flow/kit.mk
include tools/flow.mk
-include tools/sim.mk
-include tools/power.mk
-include tools/top.mk
-include mk/measure.mk
-include mk/handoff.mk
-include mk/block_view_match.mk
-include mk/m7_filled.mk
-include mk/handoff_sdc.mk
-include mk/l2_trial.mk
-include mk/mutants.mk
-include mk/power.mk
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

# hand-off: both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, sign-off's parasitics by
# corner, the constraints of each mode, the flat timing reports and the report with the reserved M7
# tracks filled, with a manifest of where each file comes from and what checked it
# A missing report is made by its own target; a check that fails there leaves its verdict in the
# manifest, and make signoff fails on it.
HANDOFF := build/handoff
HANDOFF_REPORTS := build/signoff/mxu_tile/report.json build/signoff/mxu/report.json \
	build/measure/flat_timing_SS.rpt build/measure/flat_timing_FF.rpt build/m7_filled/report.txt \
	build/views/check_block_lef.log build/views/view_match/view_match.txt build/handoff_sdc/check/compare.txt \
	build/l2_trial/l2_trial.log build/views/block_view_match/block_view_match.txt

build/signoff/mxu_tile/report.json: $(TILE_FINAL) $(TILE_VIEWS)
	-signoff run signoff/mxu_tile.toml -j $(NUM_CORES)

build/signoff/mxu/report.json: $(TOP_FINAL) build/signoff/mxu_tile/report.json
	-signoff run signoff/mxu.toml -j $(NUM_CORES)

build/measure/flat_timing_SS.rpt build/measure/flat_timing_FF.rpt: build/measure/flat_timing_%.rpt: \
		build/signoff/mxu/report.json
	-$(MAKE) --no-print-directory measure-flat-timing-$*

build/m7_filled/report.txt: build/signoff/mxu/report.json
	-$(MAKE) --no-print-directory m7-filled

build/views/check_block_lef.log: $(BLOCK_VIEW_FILES)
	-$(MAKE) --no-print-directory check-block-lef

build/views/view_match/view_match.txt: build/signoff/mxu/report.json $(TILE_VIEWS)
	-$(MAKE) --no-print-directory view-match

build/handoff_sdc/check/compare.txt: $(HANDOFF_SDC_FILES)
	-$(MAKE) --no-print-directory handoff-sdc-check

build/l2_trial/l2_trial.log: $(BLOCK_VIEW_FILES)
	-$(MAKE) --no-print-directory l2-trial

build/views/block_view_match/block_view_match.txt: $(BLOCK_VIEW_FILES) build/signoff/mxu/report.json
	-$(MAKE) --no-print-directory block-view-match

.PHONY: handoff
handoff: $(TOP_FINAL) $(TILE_FINAL) $(TILE_VIEWS) $(BLOCK_VIEW_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_REPORTS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp build/top/final/mxu.gds build/top/final/mxu.v build/top/final/mxu.def $(HANDOFF)/
	cp build/tile/final/mxu_tile.gds build/tile/final/mxu_tile.v $(HANDOFF)/
	cp $(TILE_VIEWS) $(BLOCK_VIEW_FILES) $(HANDOFF)/
	for corner in SS TT FF; do cp build/signoff/mxu/parasitics/$$corner.spef $(HANDOFF)/mxu_$$corner.spef \
		&& cp build/signoff/mxu_tile/parasitics/$$corner.spef $(HANDOFF)/mxu_tile_$$corner.spef || exit 1; done
	cp $(HANDOFF_SDC_FILES) $(HANDOFF)/
	cp build/measure/flat_timing_SS.rpt build/measure/flat_timing_FF.rpt $(HANDOFF)/
	cp build/m7_filled/report.txt $(HANDOFF)/m7_filled_report.txt
	@$(MAKE) --no-print-directory handoff-manifest

# the whole sign-off in one call: both levels to GDS with their views, the sign-off command at each
# level, the project's own checks and the hand-off, each step timed in build/signoff-steps
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/full_signoff.sh
