ECO_CHECKS := build/eco/checks
ECO_VIEWS := build/eco/views
ECO_HANDOFF := build/eco/handoff
ECO_RELEASE ?= 1.1
ECO_CHECK_THREADS ?= 4
ECO_CHECK_JOBS ?= 2

# the ECO's routed top and its sign-off; the tile's layout, views and sign-off are the released ones
ECO_TOP_DEF := build/eco/final/mxu.def
ECO_TOP_DB := build/eco/final/mxu.odb
ECO_TOP_NETLIST := build/eco/final/mxu.v
ECO_CHECK_SIGNOFF ?= build/eco/check/signoff
ECO_FLAT_NETLIST := $(ECO_CHECK_SIGNOFF)/layout/final.v
ECO_SIGNOFF_SPEF := $(ECO_CHECK_SIGNOFF)/parasitics/CORNER.spef
ECO_NETLISTS := $(ECO_TOP_NETLIST) build/tile/final/mxu_tile.v

# every check's inputs and output folder, for a call of make
ECO_CHECK_SETTINGS = NUM_CORES=$(ECO_CHECK_THREADS) \
	MEASURE=$(ECO_CHECKS)/measure MEASURE_TOP_DEF=$(ECO_TOP_DEF) MEASURE_TOP_NETLIST=$(ECO_FLAT_NETLIST) \
	MEASURE_TOP_SPEF=$(ECO_SIGNOFF_SPEF) M7_FILLED=$(ECO_CHECKS)/m7_filled M7_FILLED_JOBS=$(ECO_CHECK_JOBS) \
	SCAN_BUILD=$(ECO_CHECKS)/scan SCAN_NETLISTS="$(ECO_NETLISTS)" \
	VERIFY_BUILD=$(ECO_CHECKS)/verify RESET_X_FINAL_NETLISTS="$(ECO_NETLISTS)" \
	BLOCK_VIEWS=$(ECO_VIEWS) VIEWS_CHECK=$(ECO_CHECKS)/views VIEWS_TOP_DB=$(ECO_TOP_DB) VIEWS_TOP_DEF=$(ECO_TOP_DEF) \
	VIEWS_TOP_NETLIST=$(ECO_FLAT_NETLIST) VIEWS_TOP_SPEF=$(ECO_SIGNOFF_SPEF) BLOCK_MATCH_JOBS=$(ECO_CHECK_JOBS) \
	HANDOFF_SDC=$(ECO_CHECKS)/handoff_sdc HANDOFF_SDC_JOBS=$(ECO_CHECK_JOBS) sdc_def.mxu=$(ECO_TOP_DEF) \
	sdc_netlist.mxu=$(ECO_TOP_NETLIST) sdc_signoff.mxu=$(ECO_CHECK_SIGNOFF) \
	L2_TRIAL=$(ECO_CHECKS)/l2_trial L2_TRIAL_LEF=$(ECO_VIEWS)/mxu.lef \
	RELEASE=$(ECO_RELEASE) HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP_TARGET=eco-layout \
	HANDOFF_SIGNOFF="mxu=$(ECO_CHECK_SIGNOFF)/report.json build/signoff/mxu_tile/report.json"
eco_make = $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS)

# every check of the released top, on the ECO's layout
# Each step runs even when one before it fails. The block views come first, since the abstract
# and view checks read them.
ECO_CHECK_STEPS ?= block-views measure scan-shift reset-x-final m7-filled check-block-lef view-match block-view-match \
	handoff-sdc-check l2-trial

.PHONY: eco-checks eco-handoff
eco-checks:
	@mkdir -p $(ECO_CHECKS)/logs
	@rm -f $(ECO_CHECKS)/summary.txt
	@failed=""; for step in $(ECO_CHECK_STEPS); do start=$$(date +%s); \
		$(eco_make) $$step > $(ECO_CHECKS)/logs/$$step.log 2>&1; status=$$?; \
		if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; failed="$$failed $$step"; fi; \
		printf '%s  %-18s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(ECO_CHECKS)/summary.txt; \
		grep -E '^(PASS|FAIL|SCAN-SHIFT|RESET-X|block views at|check_block_lef:|measure_[a-z_]+:?|m7_filled:|view match:|block view match:|compared|l2_trial:) ' \
			$(ECO_CHECKS)/logs/$$step.log | sed 's/^/      /' | tee -a $(ECO_CHECKS)/summary.txt; \
		[ $$status = 0 ] || tail -5 $(ECO_CHECKS)/logs/$$step.log | sed 's/^/      | /'; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks that failed:$$failed" | tee -a $(ECO_CHECKS)/summary.txt; exit 1; fi; \
	echo "every ECO check passed" | tee -a $(ECO_CHECKS)/summary.txt

# hand-off of release 1.1, built as make handoff builds release 1.0.1's
# A missing report is made by its own check; a check that fails there leaves its verdict in the
# manifest.
ECO_BLOCK_VIEW_FILES := $(ECO_VIEWS)/mxu.lef $(ECO_VIEWS)/mxu_ss.lib $(ECO_VIEWS)/mxu_tt.lib $(ECO_VIEWS)/mxu_ff.lib
ECO_HANDOFF_SDC_FILES := $(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(ECO_CHECKS)/handoff_sdc/$(level)_$(mode).sdc))
ECO_MEASURE := $(ECO_CHECKS)/measure
ECO_HANDOFF_REPORTS := $(ECO_CHECK_SIGNOFF)/report.json build/signoff/mxu_tile/report.json \
	$(ECO_MEASURE)/flat_timing_SS.rpt $(ECO_MEASURE)/flat_timing_FF.rpt $(ECO_CHECKS)/m7_filled/report.txt \
	$(ECO_CHECKS)/views/check_block_lef.log $(ECO_CHECKS)/views/view_match/view_match.txt \
	$(ECO_CHECKS)/handoff_sdc/check/compare.txt $(ECO_CHECKS)/l2_trial/l2_trial.log \
	$(ECO_CHECKS)/views/block_view_match/block_view_match.txt

# A call with the ECO's settings makes these files by the released rules, and must not see
# these, which would call it again.
ifneq ($(BLOCK_VIEWS),$(ECO_VIEWS))
$(ECO_BLOCK_VIEW_FILES) &: $(ECO_TOP_DB) $(TILE_VIEWS) flow/block_views.tcl constraints/mxu_func.sdc
	@$(eco_make) block-views
endif

ifneq ($(HANDOFF_SDC),$(ECO_CHECKS)/handoff_sdc)
$(ECO_HANDOFF_SDC_FILES) &: $(ECO_TOP_DEF) $(ECO_CHECK_SIGNOFF)/report.json
	@$(eco_make) handoff-sdc
endif

$(ECO_MEASURE)/flat_timing_SS.rpt $(ECO_MEASURE)/flat_timing_FF.rpt: $(ECO_MEASURE)/flat_timing_%.rpt: \
		$(ECO_CHECK_SIGNOFF)/report.json
	-@$(eco_make) measure-flat-timing-$*

$(ECO_CHECKS)/m7_filled/report.txt: $(ECO_CHECK_SIGNOFF)/report.json
	-@$(eco_make) m7-filled

$(ECO_CHECKS)/views/check_block_lef.log: $(ECO_BLOCK_VIEW_FILES)
	-@$(eco_make) check-block-lef

$(ECO_CHECKS)/views/view_match/view_match.txt: $(ECO_CHECK_SIGNOFF)/report.json $(TILE_VIEWS)
	-@$(eco_make) view-match

$(ECO_CHECKS)/handoff_sdc/check/compare.txt: $(ECO_HANDOFF_SDC_FILES)
	-@$(eco_make) handoff-sdc-check

$(ECO_CHECKS)/l2_trial/l2_trial.log: $(ECO_BLOCK_VIEW_FILES)
	-@$(eco_make) l2-trial

$(ECO_CHECKS)/views/block_view_match/block_view_match.txt: $(ECO_BLOCK_VIEW_FILES) $(ECO_CHECK_SIGNOFF)/report.json
	-@$(eco_make) block-view-match

eco-handoff: $(ECO_TOP_DEF) $(ECO_TOP_NETLIST) build/eco/final/mxu.gds $(TILE_FINAL) $(TILE_VIEWS) $(ECO_BLOCK_VIEW_FILES) \
		$(ECO_HANDOFF_SDC_FILES) $(ECO_HANDOFF_REPORTS)
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp build/eco/final/mxu.gds $(ECO_TOP_NETLIST) $(ECO_TOP_DEF) $(ECO_HANDOFF)/
	cp build/tile/final/mxu_tile.gds build/tile/final/mxu_tile.v $(ECO_HANDOFF)/
	cp $(TILE_VIEWS) $(ECO_BLOCK_VIEW_FILES) $(ECO_HANDOFF)/
	for corner in SS TT FF; do cp $(ECO_CHECK_SIGNOFF)/parasitics/$$corner.spef $(ECO_HANDOFF)/mxu_$$corner.spef \
		&& cp build/signoff/mxu_tile/parasitics/$$corner.spef $(ECO_HANDOFF)/mxu_tile_$$corner.spef || exit 1; done
	cp $(ECO_HANDOFF_SDC_FILES) $(ECO_HANDOFF)/
	cp $(ECO_MEASURE)/flat_timing_SS.rpt $(ECO_MEASURE)/flat_timing_FF.rpt $(ECO_HANDOFF)/
	cp $(ECO_CHECKS)/m7_filled/report.txt $(ECO_HANDOFF)/m7_filled_report.txt
	@$(eco_make) handoff-manifest
