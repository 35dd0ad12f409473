BLOCK_VIEWS ?= build/top/views
VIEWS_CHECK ?= build/views
VIEWS_THREADS ?= 4

# routed layouts and the tile's views that the block's views and their checks read; CORNER stands
# for SS, TT or FF
VIEWS_TOP_DB ?= build/top/final/mxu.odb
VIEWS_TOP_DEF ?= build/top/final/mxu.def
VIEWS_FEED_POINTS ?= build/top/place/feed_points.toml
VIEWS_TILE_DIR ?= build/tile/views
VIEWS_TOP_NETLIST ?= build/signoff/mxu/layout/final.v
VIEWS_TILE_NETLIST ?= build/signoff/mxu_tile/layout/final.v
VIEWS_TOP_SPEF ?= build/signoff/mxu/parasitics/CORNER.spef
VIEWS_TILE_SPEF ?= build/signoff/mxu_tile/parasitics/CORNER.spef
VIEWS_TOP_REPORT ?= build/signoff/mxu/report.json

# The routed database is written by the flow's layout tool and only that tool reads it.

lower_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
BLOCK_VIEW_FILES := $(BLOCK_VIEWS)/mxu.lef $(BLOCK_VIEWS)/mxu_ss.lib $(BLOCK_VIEWS)/mxu_tt.lib $(BLOCK_VIEWS)/mxu_ff.lib

# kit libraries for plain timing sessions
# The kit's clock gates pass the clock only when the enable or SE can change: with SE held at 1 in
# shift mode, OpenSTA then passes no edge to the gated registers and leaves them untimed. Sessions
# that time shift mode read copies whose clock-gate arcs have no such condition, as sign-off's own do.
VIEWS_KIT_LIB := $(VIEWS_CHECK)/kit_lib

$(VIEWS_KIT_LIB)/done:
	@rm -rf $(VIEWS_KIT_LIB) && mkdir -p $(VIEWS_KIT_LIB)
	@for lib in $(KIT_LIB)/asap7sc7p5t_*; do ln -s $$lib $(VIEWS_KIT_LIB)/; done
	@for lib in $(KIT_LIB)/asap7sc7p5t_SEQ_*_nldm_220123.lib; do name=$$(basename $$lib); rm $(VIEWS_KIT_LIB)/$$name; \
		sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $(VIEWS_KIT_LIB)/$$name; \
		if cmp -s $$lib $(VIEWS_KIT_LIB)/$$name; then echo "no clock-gate condition found in $$name"; exit 1; fi; done
	@touch $@

.PHONY: block-views check-block-lef check-block-lef-tests view-match view-match-tests handoff-manifest

# block views from the routed top and sign-off's parasitics, one corner a session, the abstract at SS
# The functional views serve shift mode too: the scan flip-flops check their scan input whatever
# scan_en holds, so no port path is lost with scan_en at 0, and views written in shift mode differed
# from these only in their names and by 0.002 ps of minimum period.
block_view = VIEW_LEFS="$(KIT_LEFS) $(VIEWS_TILE_DIR)/mxu_tile.lef" \
	VIEW_LIBS="$(call corner_libs,$(1)) $(VIEWS_TILE_DIR)/mxu_tile_$(call lower_corner,$(1)).lib" VIEW_DB=$(VIEWS_TOP_DB) \
	VIEW_SDC=constraints/mxu_func.sdc VIEW_SPEF=$(subst CORNER,$(1),$(VIEWS_TOP_SPEF)) \
	VIEW_LIB=$(BLOCK_VIEWS)/mxu_$(call lower_corner,$(1)).lib PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TIMING_TCL=tools/view_timing.tcl $(2) \
	$(LAYOUT_TOOL) -exit -threads $(VIEWS_THREADS) flow/block_views.tcl > $(BLOCK_VIEWS)/$(call lower_corner,$(1)).log 2>&1 \
	|| { tail -20 $(BLOCK_VIEWS)/$(call lower_corner,$(1)).log; exit 1; }

$(BLOCK_VIEW_FILES) &: $(VIEWS_TOP_DB) $(addprefix $(VIEWS_TILE_DIR)/,mxu_tile.lef mxu_tile_ss.lib mxu_tile_tt.lib mxu_tile_ff.lib) \
	flow/block_views.tcl tools/view_timing.tcl constraints/mxu_func.sdc $(VIEWS_TOP_REPORT)
	@mkdir -p $(BLOCK_VIEWS)
	@$(call block_view,SS,VIEW_LEF=$(BLOCK_VIEWS)/mxu.lef)
	@$(call block_view,TT,)
	@$(call block_view,FF,)
	@grep -h '^views:' $(BLOCK_VIEWS)/ss.log
	@for corner in ss tt ff; do echo "block views at $$corner:" $$(cat $(BLOCK_VIEWS)/mxu_$${corner}_figures.txt); done

block-views: $(BLOCK_VIEW_FILES)

# the block's abstract against the routed top
block_lef_check = mkdir -p $(dir $(2)) && CHECK_LEFS="$(KIT_LEFS) $(VIEWS_TILE_DIR)/mxu_tile.lef" CHECK_DEF=$(VIEWS_TOP_DEF) \
	CHECK_BLOCK_LEF=$(1) CHECK_FEED_POINTS=$(VIEWS_FEED_POINTS) \
	openroad -exit -no_splash -threads $(VIEWS_THREADS) scripts/check_block_lef.tcl > $(2) 2>&1

# The checks take the files as they stand, so that none of them starts the flow; a missing file fails.
check-block-lef:
	@$(call block_lef_check,$(BLOCK_VIEWS)/mxu.lef,$(VIEWS_CHECK)/check_block_lef.log); status=$$?; \
		grep -E '^(PASS|FAIL|check_block_lef)' $(VIEWS_CHECK)/check_block_lef.log; exit $$status

# spoilt copies of the abstract: the check must fail on each, with the expected line
VIEWS_BAD := $(VIEWS_CHECK)/bad
BAD_BLOCK_LEFS := m7_full wide_stripes past_edge pin_layer no_m9_supply
bad_lef_failure.m7_full := M7 shapes of the abstract block held tracks
bad_lef_failure.wide_stripes := M7 shapes of the abstract block held tracks
bad_lef_failure.past_edge := shapes of the abstract reach past the outline
bad_lef_failure.pin_layer := signal pins are missing
bad_lef_failure.no_m9_supply := pin VDD lies on M8, not on M8 and M9

check-block-lef-tests:
	@mkdir -p $(VIEWS_BAD)
	@for kind in $(BAD_BLOCK_LEFS); do \
		tclsh tests/views/bad_block_lef.tcl $$kind $(BLOCK_VIEWS)/mxu.lef $(VIEWS_BAD)/$$kind.lef || exit 1; done
	@$(foreach kind,$(BAD_BLOCK_LEFS),$(call block_lef_check,$(VIEWS_BAD)/$(kind).lef,$(VIEWS_BAD)/$(kind).log); \
		status=$$?; grep -E '^FAIL' $(VIEWS_BAD)/$(kind).log | head -3 | sed 's/^/  /'; \
		if [ $$status -ne 0 ] && grep -q '^FAIL.*$(bad_lef_failure.$(kind))' $(VIEWS_BAD)/$(kind).log; then echo "caught $(kind)"; \
		else echo "MISS $(kind): no failure '$(bad_lef_failure.$(kind))'"; exit 1; fi;)

# the tile's Liberty views against its netlist and parasitics, on every neighbour pair
# Each corner is timed twice: with the tiles as Liberty cells in the top's netlist and parasitics,
# and flat. Both sessions write the worst slack of every pair, and the tables are compared.
VIEW_MATCH := $(VIEWS_CHECK)/view_match
# A view that reads optimistic can hide a violation, so that side is held to 10 ps. The view reads
# pessimistic by up to about 10 ps between tiles, and by some 20 to 35 ps more where both registers of
# a pair lie in one tile (the scan turn), because a Liberty cell cannot carry the credit for the clock
# path that they share inside it. That side is allowed 40 ps; the first full build read 32.8 ps there
# at SS setup, on a path with 620 ps of slack.
VIEW_MATCH_MARGIN_PS ?= 10
VIEW_MATCH_PESSIMISM_PS ?= 40
view_match_table = mkdir -p $(VIEW_MATCH) && MEASURE_CORNER=$(1) MEASURE_LIB_DIR=$(VIEWS_KIT_LIB) MEASURE_SDC=constraints/mxu_func.sdc \
	MEASURE_TOP_NETLIST=$(VIEWS_TOP_NETLIST) MEASURE_TOP_SPEF=$(subst CORNER,$(1),$(VIEWS_TOP_SPEF)) $(3) \
	VIEW_MATCH_TABLE=$(VIEW_MATCH)/$(2)_$(1).txt sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/view_match.tcl \
	> $(VIEW_MATCH)/$(2)_$(1).log 2>&1 && grep -h 'pair slacks' $(VIEW_MATCH)/$(2)_$(1).log \
	|| { grep -E '^(FAIL|note|Error)' $(VIEW_MATCH)/$(2)_$(1).log; exit 1; }
liberty_tiles = MEASURE_TILE_LIB=$(VIEWS_TILE_DIR)/mxu_tile_$(call lower_corner,$(1)).lib
flat_tiles = MEASURE_TILE_NETLIST=$(VIEWS_TILE_NETLIST) MEASURE_TILE_SPEF=$(subst CORNER,$(1),$(VIEWS_TILE_SPEF))
VIEW_MATCH_TABLES := $(foreach corner,SS TT FF,$(VIEW_MATCH)/liberty_$(corner).txt $(VIEW_MATCH)/flat_$(corner).txt)

view-match: $(VIEWS_KIT_LIB)/done
	@$(call view_match_table,SS,liberty,$(call liberty_tiles,SS))
	@$(call view_match_table,SS,flat,$(call flat_tiles,SS))
	@$(call view_match_table,TT,liberty,$(call liberty_tiles,TT))
	@$(call view_match_table,TT,flat,$(call flat_tiles,TT))
	@$(call view_match_table,FF,liberty,$(call liberty_tiles,FF))
	@$(call view_match_table,FF,flat,$(call flat_tiles,FF))
	@tclsh scripts/compare_views.tcl $(VIEW_MATCH_MARGIN_PS) $(VIEW_MATCH_PESSIMISM_PS) $(VIEW_MATCH_TABLES) > $(VIEW_MATCH)/view_match.txt; \
		status=$$?; cat $(VIEW_MATCH)/view_match.txt; exit $$status

# a bad input: the tile's fast view timed as the slow one must fail against the flat slow timing
view-match-tests: $(VIEWS_KIT_LIB)/done
	@mkdir -p $(VIEW_MATCH)/bad
	@$(call view_match_table,SS,bad/liberty,MEASURE_TILE_LIB=$(VIEWS_TILE_DIR)/mxu_tile_ff.lib)
	@tclsh scripts/compare_views.tcl $(VIEW_MATCH_MARGIN_PS) $(VIEW_MATCH_PESSIMISM_PS) $(VIEW_MATCH)/bad/liberty_SS.txt $(VIEW_MATCH)/flat_SS.txt \
		> $(VIEW_MATCH)/bad/view_match.txt; status=$$?; grep -E '^(PASS|FAIL)' $(VIEW_MATCH)/bad/view_match.txt | sed 's/^/  /'; \
		if [ $$status -ne 0 ] && grep -q '^FAIL setup at SS: the view reads' $(VIEW_MATCH)/bad/view_match.txt; \
		then echo "caught the fast view at the slow corner"; else echo "MISS: the fast view passes at the slow corner"; exit 1; fi

# list of the hand-off with the build and the check of each file
RELEASE ?= 1.6
HANDOFF_SIGNOFF ?= build/signoff/mxu/report.json build/signoff/mxu_tile/report.json
HANDOFF_TOP_TARGET ?= top-final
HANDOFF_TILE_RELEASE ?= $(RELEASE)

handoff-manifest:
	@MANIFEST_RELEASE=$(RELEASE) MANIFEST_TILE_RELEASE=$(HANDOFF_TILE_RELEASE) MANIFEST_SIGNOFF="$(HANDOFF_SIGNOFF)" \
		MANIFEST_TOP_TARGET=$(HANDOFF_TOP_TARGET) \
		MANIFEST_LEF_CHECK=$(VIEWS_CHECK)/check_block_lef.log MANIFEST_VIEW_MATCH=$(VIEW_MATCH)/view_match.txt \
		MANIFEST_HANDOFF_SDC=$(HANDOFF_SDC)/check/compare.txt MANIFEST_L2_TRIAL=$(L2_TRIAL)/l2_trial.log \
		MANIFEST_BLOCK_VIEW_MATCH=$(BLOCK_VIEW_MATCH)/block_view_match.txt \
		MANIFEST_FLAT_TIMING="$(MEASURE)/flat_timing_SS.log $(MEASURE)/flat_timing_FF.log" \
		tclsh scripts/handoff_manifest.tcl $(HANDOFF) && cat $(HANDOFF)/MANIFEST.txt
