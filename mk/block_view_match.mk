BLOCK_VIEW_MATCH ?= $(VIEWS_CHECK)/block_view_match
BLOCK_MATCH_CORNERS := SS TT FF
BLOCK_MATCH_MODES := func shift
BLOCK_MATCH_JOBS ?= 3

# the block's Liberty views against its flat timing, at every port
# Each corner and mode is timed twice with the same constraints: a wrapper that holds the block's
# view as one cell, and the routed block flat with sign-off's parasitics. Each session writes the
# worst slack of every port and check, and the tables are compared. A flat session takes six to ten
# minutes at 4 threads, so three run side by side; the whole check then takes about 12 minutes.
#
# The view and the flat timing read the same parasitics, sign-off's. While the view was written from
# the layout tool's own extraction, the two extractions alone moved the flat slacks at SS by -9.5 to
# +8.1 ps, and release 1.2's run read dr_data's output hold 12.4 ps optimistic. A view that reads
# optimistic can hide a violation at the core's ports, so that side is held to 10 ps (0.9 % of the
# period, as for the tile's views). The pessimistic side only costs the core slack, and is allowed
# 15 ps. Views from sign-off's parasitics of release 1.2's layout read +3.2 and -5.6 ps at most.
BLOCK_MATCH_MARGIN_PS ?= 10
BLOCK_MATCH_PESSIMISM_PS ?= 15

# Both sessions read the kit's libraries with the clock-gate arcs unconditional (VIEWS_KIT_LIB), or
# shift mode would leave every register behind a clock gate untimed.
block_match_table = mkdir -p $(1) && MEASURE_CORNER=$(4) BLOCK_MATCH_MODE=$(3) BLOCK_MATCH_SDC=constraints/mxu_$(3).sdc \
	MEASURE_LIB_DIR=$(VIEWS_KIT_LIB) BLOCK_MATCH_TABLE=$(1)/$(2)_$(3)_$(4).txt $(5) \
	sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/block_view_match.tcl > $(1)/$(2)_$(3)_$(4).log 2>&1 \
	&& grep -h 'port slacks' $(1)/$(2)_$(3)_$(4).log || { grep -E '^(FAIL|note|Error)' $(1)/$(2)_$(3)_$(4).log; exit 1; }
# The functional view stands for both modes.
block_view_lib = MEASURE_BLOCK_LIB=$(BLOCK_VIEWS)/mxu_$(call lower_corner,$(2)).lib
flat_block = MEASURE_TOP_NETLIST=$(VIEWS_TOP_NETLIST) MEASURE_TOP_SPEF=$(subst CORNER,$(1),$(VIEWS_TOP_SPEF)) \
	MEASURE_TILE_NETLIST=$(VIEWS_TILE_NETLIST) MEASURE_TILE_SPEF=$(subst CORNER,$(1),$(VIEWS_TILE_SPEF))

BLOCK_MATCH_SESSIONS := $(foreach side,view flat,$(foreach mode,$(BLOCK_MATCH_MODES),$(foreach corner,$(BLOCK_MATCH_CORNERS),\
	block-match-$(side)-$(mode)-$(corner))))
BLOCK_MATCH_TABLES := $(foreach side,view flat,$(foreach mode,$(BLOCK_MATCH_MODES),$(foreach corner,$(BLOCK_MATCH_CORNERS),\
	$(BLOCK_VIEW_MATCH)/$(side)_$(mode)_$(corner).txt)))

.PHONY: block-view-match block-view-match-tests $(BLOCK_MATCH_SESSIONS)

# one session a table; the words of the target name give side, mode and corner
$(BLOCK_MATCH_SESSIONS): block-match-%: $(VIEWS_KIT_LIB)/done
	@$(call block_match_table,$(BLOCK_VIEW_MATCH),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),\
		$(if $(filter view,$(word 1,$(subst -, ,$*))),$(call block_view_lib,$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))),\
		$(call flat_block,$(word 3,$(subst -, ,$*)))))

block-view-match:
	@rm -f $(BLOCK_MATCH_TABLES)
	@$(MAKE) --no-print-directory -j $(BLOCK_MATCH_JOBS) $(BLOCK_MATCH_SESSIONS)
	@tclsh scripts/compare_block_views.tcl $(BLOCK_MATCH_MARGIN_PS) $(BLOCK_MATCH_PESSIMISM_PS) $(BLOCK_MATCH_TABLES) \
		> $(BLOCK_VIEW_MATCH)/block_view_match.txt; status=$$?; cat $(BLOCK_VIEW_MATCH)/block_view_match.txt; exit $$status

# spoilt views, each timed against the flat tables of the last block-view-match run, and a table
# with a line that the comparison cannot read; each must fail with the expected line
BLOCK_MATCH_BAD := $(BLOCK_VIEW_MATCH)/bad
BAD_BLOCK_LIBS := shifted_arc fast_as_slow lost_pin dead_pin
bad_lib_source.shifted_arc := mxu_ss.lib
bad_lib_source.fast_as_slow := mxu_ff.lib
bad_lib_source.lost_pin := mxu_ss.lib
bad_lib_source.dead_pin := mxu_ss.lib
bad_lib_failure.shifted_arc := func at SS, optimistic side: at most +[0-9.]* ps (setup of op_valid,
bad_lib_failure.fast_as_slow := func at SS, optimistic side
bad_lib_failure.lost_pin := output_max of st_error at SS in func mode: timed in the flat block only
bad_lib_failure.dead_pin := output_max of st_error at SS in func mode: untimed in the view
bad_lib_failure.unread_line := line of .* not understood

block_match_expect = status=$$?; grep -E '^(FAIL|PASS)' $(BLOCK_MATCH_BAD)/$(1).txt | head -4 | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(bad_lib_failure.$(1))' $(BLOCK_MATCH_BAD)/$(1).txt; then echo "caught $(1)"; \
	else echo "MISS $(1): no failure '$(bad_lib_failure.$(1))'"; exit 1; fi

block-view-match-tests: $(VIEWS_KIT_LIB)/done
	@mkdir -p $(BLOCK_MATCH_BAD)
	@$(foreach kind,$(BAD_BLOCK_LIBS),tclsh tests/views/bad_block_lib.tcl $(kind) $(BLOCK_VIEWS)/$(bad_lib_source.$(kind)) \
		$(BLOCK_MATCH_BAD)/$(kind).lib || exit 1; \
		$(call block_match_table,$(BLOCK_MATCH_BAD)/$(kind),view,func,SS,MEASURE_BLOCK_LIB=$(BLOCK_MATCH_BAD)/$(kind).lib) \
		> /dev/null; tclsh scripts/compare_block_views.tcl $(BLOCK_MATCH_MARGIN_PS) $(BLOCK_MATCH_PESSIMISM_PS) \
		$(BLOCK_MATCH_BAD)/$(kind)/view_func_SS.txt $(BLOCK_VIEW_MATCH)/flat_func_SS.txt > $(BLOCK_MATCH_BAD)/$(kind).txt; \
		$(call block_match_expect,$(kind));)
	@{ cat $(BLOCK_VIEW_MATCH)/view_func_SS.txt; echo "SS func view op_valid setup"; } > $(BLOCK_MATCH_BAD)/unread_line_table.txt
	@tclsh scripts/compare_block_views.tcl $(BLOCK_MATCH_MARGIN_PS) $(BLOCK_MATCH_PESSIMISM_PS) \
		$(BLOCK_MATCH_BAD)/unread_line_table.txt $(BLOCK_VIEW_MATCH)/flat_func_SS.txt > $(BLOCK_MATCH_BAD)/unread_line.txt; \
		$(call block_match_expect,unread_line)
