M7_FILLED ?= build/m7_filled
M7_FILLED_TOP_DEF ?= $(MEASURE_TOP_DEF)
M7_FILLED_TILE_DEF ?= $(MEASURE_TILE_DEF)
M7_FILLED_TILE_LEF ?= build/tile/views/mxu_tile.lef
M7_FILLED_TOP_NETLIST ?= $(MEASURE_TOP_NETLIST)
M7_FILLED_TILE_NETLIST ?= $(MEASURE_TILE_NETLIST)

# layout copies, with and without a filler wire on every reserved M7 track, and their extraction
m7_layout = MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(3)" MEASURE_DEF=$(1) MEASURE_FILLERS=$(2) MEASURE_SPEF=$@.part \
	MEASURE_ODB=$(if $(filter 1,$(2)),$(@:.spef=.odb)) PLATFORM_DIR=$(MEASURE_PLATFORM) \
	openroad -exit -no_splash -threads $(MEASURE_THREADS) scripts/m7_filled_layout.tcl > $(@:.spef=.log) 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(@:.spef=.log); exit 1; }; mv $@.part $@; \
	grep -E '^(M7 reserved|added|[0-9]+ blocks)' $(@:.spef=.log) | sed 's/^/  /'

# The layouts and netlists are no prerequisites, so that this check never starts the flow. m7-filled
# starts afresh every time instead.
$(M7_FILLED)/layout/mxu_filled.spef $(M7_FILLED)/layout/mxu_plain.spef: $(M7_FILLED)/layout/mxu_%.spef: \
		scripts/m7_filled_layout.tcl
	@mkdir -p $(@D)
	@$(call m7_layout,$(M7_FILLED_TOP_DEF),$(if $(filter filled,$*),1,0),$(M7_FILLED_TILE_LEF))

$(M7_FILLED)/layout/mxu_tile_filled.spef $(M7_FILLED)/layout/mxu_tile_plain.spef: $(M7_FILLED)/layout/mxu_tile_%.spef: \
		scripts/m7_filled_layout.tcl
	@mkdir -p $(@D)
	@$(call m7_layout,$(M7_FILLED_TILE_DEF),$(if $(filter filled,$*),1,0),)

# clock nets of both levels, as the timer finds the clock network
$(M7_FILLED)/clock_nets/mxu.txt: constraints/mxu_func.sdc scripts/m7_filled_clock_nets.tcl $(VIEWS_KIT_LIB)/done
	@mkdir -p $(@D)
	@MEASURE_LIB_DIR=$(MEASURE_LIB_DIR) MEASURE_SDC=constraints/mxu_func.sdc MEASURE_TOP_NETLIST=$(M7_FILLED_TOP_NETLIST) \
		MEASURE_TILE_NETLIST=$(M7_FILLED_TILE_NETLIST) MEASURE_TOP_CLOCK_NETS=$@.part MEASURE_TILE_CLOCK_NETS=$(@D)/mxu_tile.txt \
		sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/m7_filled_clock_nets.tcl > $(@D)/clock_nets.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(@D)/clock_nets.log; exit 1; }
	@mv $@.part $@
	@sed 's/^/  /' $(@D)/clock_nets.log

# parasitics sets: layout copy, then the coupling factor on data nets and on clock nets
# Coupling to a filler wire counts twice for setup and not at all for hold. Clock nets keep factor 1 in
# the timing runs, and the clock bound compares factors 0 and 2 on them.
m7_set_setup := filled 2 1
m7_set_hold := filled 0 1
m7_set_clock0 := filled 1 0
m7_set_clock2 := filled 1 2
m7_set_plain := plain 1 1
m7_set_factor200 := filled 200 1

$(M7_FILLED)/%/mxu.spef: $(foreach level,mxu mxu_tile,$(M7_FILLED)/layout/$(level)_filled.spef $(M7_FILLED)/layout/$(level)_plain.spef) \
		$(M7_FILLED)/clock_nets/mxu.txt scripts/m7_filled_parasitics.tcl
	@mkdir -p $(@D)
	@for level in mxu_tile mxu; do \
		tclsh scripts/m7_filled_parasitics.tcl $(M7_FILLED)/layout/$${level}_$(word 1,$(m7_set_$*)).spef $(@D)/$$level.spef \
		$(wordlist 2,3,$(m7_set_$*)) $(M7_FILLED)/clock_nets/$$level.txt > $(@D)/$$level.spef.log \
		|| { cat $(@D)/$$level.spef.log; rm -f $(@D)/$$level.spef; exit 1; }; head -1 $(@D)/$$level.spef.log | sed 's/^/  /'; done

# flat timing and clock arrival on a set, one session a corner
# A timing run that reports negative slack still completes; the summary judges it.
m7_flat = MEASURE_CORNER=$(*F) MEASURE_LIB_DIR=$(MEASURE_LIB_DIR) MEASURE_SDC=constraints/mxu_func.sdc \
	MEASURE_TOP_NETLIST=$(M7_FILLED_TOP_NETLIST) MEASURE_TILE_NETLIST=$(M7_FILLED_TILE_NETLIST) \
	MEASURE_TOP_SPEF=$(M7_FILLED)/$(*D)/mxu.spef MEASURE_TILE_SPEF=$(M7_FILLED)/$(*D)/mxu_tile.spef $(1) \
	sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/$(2).tcl > $@.part 2>&1
m7_check_setup := setup
m7_check_hold := hold
m7_check_factor200 := setup

$(M7_FILLED)/setup/SS.log: $(M7_FILLED)/setup/mxu.spef
$(M7_FILLED)/hold/SS.log $(M7_FILLED)/hold/FF.log: $(M7_FILLED)/hold/mxu.spef
$(M7_FILLED)/plain/SS.log $(M7_FILLED)/plain/FF.log: $(M7_FILLED)/plain/mxu.spef
$(M7_FILLED)/factor200/SS.log: $(M7_FILLED)/factor200/mxu.spef
$(M7_FILLED)/%.log: scripts/measure_flat_timing.tcl scripts/measure_flat_design.tcl
	@$(call m7_flat,MEASURE_CHECK=$(m7_check_$(*D)) MEASURE_REPORT=$(M7_FILLED)/$*.rpt,measure_flat_timing); \
		grep -q '^measure_flat_timing $(*F): ' $@.part || { grep -E '^(FAIL|Error)' $@.part; exit 1; }; mv $@.part $@; \
		grep -E '^(PASS|FAIL) (setup|hold) at' $@ | sed 's|^|  $*: |'

# the worst paths of a check, each with its launch and capture clock pins, for the clock shift of each
M7_PATH_COUNT ?= 2000
$(M7_FILLED)/setup/SS.paths: $(M7_FILLED)/setup/mxu.spef
$(M7_FILLED)/hold/SS.paths $(M7_FILLED)/hold/FF.paths: $(M7_FILLED)/hold/mxu.spef
$(M7_FILLED)/%.paths: scripts/m7_filled_paths.tcl scripts/measure_flat_design.tcl
	@$(call m7_flat,MEASURE_CHECK=$(m7_check_$(*D)) MEASURE_PATH_COUNT=$(M7_PATH_COUNT) MEASURE_PATHS=$@.data,m7_filled_paths) \
		|| { grep -E '^(FAIL|Error)' $@.part; exit 1; }
	@mv $@.part $(@:.paths=.paths.log) && mv $@.data $@
	@grep ' paths at ' $(@:.paths=.paths.log) | sed 's|^|  $*: |'

# clock arrivals at clock factors 0, 1 (the hold set) and 2
$(M7_FILLED)/hold/SS.arrivals $(M7_FILLED)/hold/FF.arrivals: $(M7_FILLED)/hold/mxu.spef
$(M7_FILLED)/clock0/SS.arrivals $(M7_FILLED)/clock0/FF.arrivals: $(M7_FILLED)/clock0/mxu.spef
$(M7_FILLED)/clock2/SS.arrivals $(M7_FILLED)/clock2/FF.arrivals: $(M7_FILLED)/clock2/mxu.spef
$(M7_FILLED)/%.arrivals: scripts/m7_filled_clock_arrivals.tcl scripts/measure_flat_design.tcl
	@$(call m7_flat,MEASURE_ARRIVALS=$@.data,m7_filled_clock_arrivals) || { grep -E '^(FAIL|Error)' $@.part; exit 1; }
	@mv $@.part $(@:.arrivals=.arrivals.log) && mv $@.data $@
	@grep '^clock arrival' $(@:.arrivals=.arrivals.log) | sed 's|^|  $*: |'

M7_FILLED_RUNS := setup:SS:setup hold:SS:hold hold:FF:hold
M7_FILLED_INPUTS := $(foreach run,setup/SS hold/SS hold/FF plain/SS plain/FF,$(M7_FILLED)/$(run).log) \
	$(foreach run,setup/SS hold/SS hold/FF,$(M7_FILLED)/$(run).paths) \
	$(foreach run,clock0/SS clock0/FF hold/SS hold/FF clock2/SS clock2/FF,$(M7_FILLED)/$(run).arrivals)
# timing sessions side by side, each on MEASURE_THREADS threads
M7_FILLED_JOBS ?= 3

.PHONY: m7-filled m7-filled-tests
M7_FILLED_PARTS := layout clock_nets setup hold clock0 clock2 plain factor200 bad
m7-filled:
	@rm -rf $(addprefix $(M7_FILLED)/,$(M7_FILLED_PARTS) report.txt)
	@$(MAKE) --no-print-directory -j $(M7_FILLED_JOBS) $(M7_FILLED_INPUTS)
	@tclsh scripts/m7_filled_summary.tcl $(M7_FILLED) $(M7_FILLED_RUNS) > $(M7_FILLED)/report.txt; \
		status=$$?; cat $(M7_FILLED)/report.txt; exit $$status

# bad inputs, each of which must fail: an M7 wire on a reserved track, a parasitics line that cannot be
# parsed, a parasitics file cut inside a net, and setup with 200 times the coupling to the filler wires
M7_FILLED_BAD := $(M7_FILLED)/bad
m7_expect_failure = status=$$?; grep -E '^(FAIL|PASS)' $(M7_FILLED_BAD)/$(1).out | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(M7_FILLED_BAD)/$(1).out; then echo "caught $(1)"; \
	else echo "MISS $(1): no failure '$(2)'"; exit 1; fi

$(M7_FILLED)/factor200/SS.paths: $(M7_FILLED)/factor200/mxu.spef

m7-filled-tests: $(M7_FILLED)/layout/mxu_filled.spef $(M7_FILLED)/clock_nets/mxu.txt $(M7_FILLED)/plain/mxu.spef \
		$(M7_FILLED)/clock0/SS.arrivals $(M7_FILLED)/clock2/SS.arrivals $(M7_FILLED)/hold/SS.arrivals \
		$(M7_FILLED)/setup/SS.log $(M7_FILLED)/setup/SS.paths $(M7_FILLED)/plain/SS.log
	@mkdir -p $(M7_FILLED_BAD)
	@BAD_LEFS="$(MEASURE_KIT_LEFS) $(M7_FILLED_TILE_LEF)" BAD_SOURCE=$(M7_FILLED_TOP_DEF) BAD_KIND=m7 BAD_DEF=$(M7_FILLED_BAD)/m7.def \
		openroad -exit -no_splash tests/measure/bad_layouts.tcl > $(M7_FILLED_BAD)/m7.build.log 2>&1 \
		|| { tail -5 $(M7_FILLED_BAD)/m7.build.log; exit 1; }
	@MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(M7_FILLED_TILE_LEF)" MEASURE_DEF=$(M7_FILLED_BAD)/m7.def MEASURE_FILLERS=1 \
		MEASURE_SPEF=$(M7_FILLED_BAD)/m7.spef PLATFORM_DIR=$(MEASURE_PLATFORM) \
		openroad -exit -no_splash -threads $(MEASURE_THREADS) scripts/m7_filled_layout.tcl > $(M7_FILLED_BAD)/m7.out 2>&1; \
		$(call m7_expect_failure,m7,M7 shapes that overlap a filler wire)
	@awk '{ print } /^\*CAP/ && !done { print "7 *3:14 *9:2 *9:3 0.1"; done = 1 }' $(M7_FILLED)/layout/mxu_filled.spef \
		> $(M7_FILLED_BAD)/spef_line.spef
	@tclsh scripts/m7_filled_parasitics.tcl $(M7_FILLED_BAD)/spef_line.spef $(M7_FILLED_BAD)/spef_line.out.spef 2 1 \
		$(M7_FILLED)/clock_nets/mxu.txt > $(M7_FILLED_BAD)/spef_line.out 2>&1; $(call m7_expect_failure,spef_line,.*not understood)
	@awk '/^\*RES/ && ++count == 100 { exit } { print }' $(M7_FILLED)/layout/mxu_filled.spef > $(M7_FILLED_BAD)/spef_cut.spef
	@tclsh scripts/m7_filled_parasitics.tcl $(M7_FILLED_BAD)/spef_cut.spef $(M7_FILLED_BAD)/spef_cut.out.spef 2 1 \
		$(M7_FILLED)/clock_nets/mxu.txt > $(M7_FILLED_BAD)/spef_cut.out 2>&1; $(call m7_expect_failure,spef_cut,.*the file ends inside)
	@rm -rf $(M7_FILLED_BAD)/shift && mkdir -p $(M7_FILLED_BAD)/shift/clock2
	@for part in layout setup hold clock0 plain; do ln -s $(abspath $(M7_FILLED))/$$part $(M7_FILLED_BAD)/shift/$$part; done
	@awk 'NF == 3 { $$2 += 500 } { print }' $(M7_FILLED)/clock2/SS.arrivals > $(M7_FILLED_BAD)/shift/clock2/SS.arrivals
	@tclsh scripts/m7_filled_summary.tcl $(M7_FILLED_BAD)/shift setup:SS:setup > $(M7_FILLED_BAD)/shift.out 2>&1; \
		$(call m7_expect_failure,shift,setup at SS with filled M7 tracks (data x2$(comma) clock x1): worst slack -)
	@$(MAKE) --no-print-directory -j 2 $(M7_FILLED)/factor200/SS.log $(M7_FILLED)/factor200/SS.paths
	@tclsh scripts/m7_filled_summary.tcl $(M7_FILLED) factor200:SS:setup > $(M7_FILLED_BAD)/factor200.out 2>&1; \
		$(call m7_expect_failure,factor200,setup at SS with filled M7 tracks (data x200$(comma) clock x1): worst slack -)
