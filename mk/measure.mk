MEASURE ?= build/measure
MEASURE_THREADS ?= 4
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
MEASURE_KIT_LIB_DIR := $(MEASURE_PLATFORM)/lib/NLDM
# Flat sessions read the copy of the kit's libraries whose clock-gate arcs have no condition
# (mk/handoff.mk), as sign-off's sessions do. The spare clock gates' enables are tied low, and with the
# kit's condition the timer passes no edge through them even where the constraints hold the enable
# high, so the spare flip-flops' scan links, the last of each tile chain among them, went untimed.
MEASURE_LIB_DIR = $(VIEWS_KIT_LIB)
measure_kit_copy = $(MAKE) --no-print-directory $(VIEWS_KIT_LIB)/done > /dev/null &&
MEASURE_KIT_LEFS := $(addprefix $(MEASURE_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
MEASURE_LEFS ?= $(MEASURE_KIT_LEFS) build/tile/views/mxu_tile.lef

# routed layouts, and the netlists and parasitics that sign-off extracts from them; CORNER stands for
# SS or FF
MEASURE_TOP_DEF ?= build/top/final/mxu.def
MEASURE_TILE_DEF ?= build/tile/final/mxu_tile.def
MEASURE_TOP_NETLIST ?= build/signoff/mxu/layout/final.v
MEASURE_TILE_NETLIST ?= build/signoff/mxu_tile/layout/final.v
MEASURE_TOP_SPEF ?= build/signoff/mxu/parasitics/CORNER.spef
MEASURE_TILE_SPEF ?= build/signoff/mxu_tile/parasitics/CORNER.spef
MEASURE_FLAGS ?=

# a script's output without the tools' own notes, and its exit status
measure_run = mkdir -p $(MEASURE) && $(2) > $(MEASURE)/$(1).log 2>&1; status=$$?; \
	grep -vE '^(\[INFO|\[WARNING|Warning|OpenROAD|Features|This program|license)' $(MEASURE)/$(1).log; exit $$status

openroad_measure = openroad -exit -no_splash -threads $(MEASURE_THREADS) scripts/$(1).tcl
flat_measure = $(measure_kit_copy) MEASURE_CORNER=$(2) MEASURE_LIB_DIR=$(MEASURE_LIB_DIR) MEASURE_SDC=constraints/mxu_func.sdc \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
	MEASURE_TOP_SPEF=$(subst CORNER,$(2),$(MEASURE_TOP_SPEF)) MEASURE_TILE_SPEF=$(subst CORNER,$(2),$(MEASURE_TILE_SPEF)) \
	MEASURE_REPORT=$(MEASURE)/flat_timing_$(2).rpt $(MEASURE_FLAGS) sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/$(1).tcl

.PHONY: measure measure-flat-timing measure-flat-timing-SS measure-flat-timing-FF measure-skew measure-skew-SS \
	measure-skew-FF measure-cells measure-m7 measure-neighbours measure-outline measure-spares measure-dry measure-tests

# flat timing across the hierarchy, one session a corner
measure-flat-timing: measure-flat-timing-SS measure-flat-timing-FF
measure-flat-timing-SS measure-flat-timing-FF: measure-flat-timing-%:
	@$(call measure_run,flat_timing_$*,$(call flat_measure,measure_flat_timing,$*))

# clock skew and insertion delay on the flat design
measure-skew: measure-skew-SS measure-skew-FF
measure-skew-SS measure-skew-FF: measure-skew-%:
	@$(call measure_run,skew_$*,$(call flat_measure,measure_skew,$*))

measure-cells:
	@$(call measure_run,cells,MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_TILE_DEF=$(MEASURE_TILE_DEF) \
		MEASURE_TOP_DEF=$(MEASURE_TOP_DEF) $(call openroad_measure,measure_cells))

measure-m7:
	@$(call measure_run,m7,MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_DEF=$(MEASURE_TOP_DEF) $(call openroad_measure,measure_m7))

measure-neighbours:
	@$(call measure_run,neighbours,MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_DEF=$(MEASURE_TOP_DEF) \
		$(call openroad_measure,measure_neighbours))

measure-outline:
	@$(call measure_run,outline,MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_DEF=$(MEASURE_TOP_DEF) \
		$(call openroad_measure,measure_outline))

# spare cells at both levels: sixteen clusters each, and the reach that the grid guarantees in the
# specification
SPARE_SETTINGS := SPARE_CLUSTERS=16 SPARE_TILE_REACH_UM=16.5 SPARE_STRIP_REACH_UM=25.0
# strip spares that a change in metal uses, one name a line, or empty where none is used
MEASURE_SPARES_USED ?=

measure-spares:
	@$(call measure_run,spares,MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_TILE_DEF=$(MEASURE_TILE_DEF) \
		MEASURE_TOP_DEF=$(MEASURE_TOP_DEF) MEASURE_SPARES_USED=$(MEASURE_SPARES_USED) $(SPARE_SETTINGS) \
		$(call openroad_measure,measure_spares))

# every measurement, each run even when one before it fails
MEASURE_TARGETS := measure-flat-timing-SS measure-flat-timing-FF measure-skew-SS measure-skew-FF measure-cells \
	measure-m7 measure-neighbours measure-outline measure-spares
measure:
	@failed=""; for target in $(MEASURE_TARGETS); do echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "measurements that failed:$$failed"; exit 1; fi; echo "every measurement holds"

# dry run on the placed layouts, before any routed one exists
# Netlists and estimated parasitics are written from the placed DEFs, and the flat timing takes ideal
# clocks because neither level has a clock tree yet. Its figures are no result.
MEASURE_DRY := $(MEASURE)/dry
dry_inputs = MEASURE_LEFS="$(1)" MEASURE_LIBS="$(2)" MEASURE_DEF=$(3) MEASURE_VERILOG=$(4).v MEASURE_SPEF=$(4).spef \
	PLATFORM_DIR=$(MEASURE_PLATFORM) openroad -exit -no_splash -threads $(MEASURE_THREADS) scripts/measure_dry_inputs.tcl
MEASURE_SS_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(MEASURE_KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))))

# The inputs are written afresh at every call from whatever placed layouts exist, so that no
# measurement target starts the flow.
.PHONY: measure-dry-inputs
measure-dry-inputs:
	@mkdir -p $(MEASURE_DRY)
	@$(call dry_inputs,$(MEASURE_KIT_LEFS),$(MEASURE_SS_LIBS),build/tile/place/mxu_tile.def,$(MEASURE_DRY)/mxu_tile) \
		> $(MEASURE_DRY)/tile.log 2>&1 || { tail -5 $(MEASURE_DRY)/tile.log; exit 1; }
	@$(call dry_inputs,$(MEASURE_LEFS),$(MEASURE_SS_LIBS) build/tile/views/mxu_tile_ss.lib,build/top/place/mxu.def,$(MEASURE_DRY)/mxu) \
		> $(MEASURE_DRY)/top.log 2>&1 || { tail -5 $(MEASURE_DRY)/top.log; exit 1; }

MEASURE_DRY_SETTINGS = MEASURE=$(MEASURE_DRY) MEASURE_TOP_DEF=build/top/place/mxu.def MEASURE_TILE_DEF=build/tile/place/mxu_tile.def \
	MEASURE_TOP_NETLIST=$(MEASURE_DRY)/mxu.v MEASURE_TILE_NETLIST=$(MEASURE_DRY)/mxu_tile.v \
	MEASURE_TOP_SPEF=$(MEASURE_DRY)/mxu.spef MEASURE_TILE_SPEF=$(MEASURE_DRY)/mxu_tile.spef

measure-dry: measure-dry-inputs
	-@$(MAKE) -k --no-print-directory $(MEASURE_DRY_SETTINGS) measure-flat-timing MEASURE_FLAGS="MEASURE_DRY_RUN=1 MEASURE_IDEAL_CLOCKS=1"
	-@$(MAKE) -k --no-print-directory $(MEASURE_DRY_SETTINGS) measure-skew MEASURE_FLAGS="MEASURE_DRY_RUN=1"
	-@$(MAKE) -k --no-print-directory $(MEASURE_DRY_SETTINGS) measure-cells measure-m7 measure-neighbours measure-outline measure-spares

# bad inputs: each measurement must fail on its own
# Built from the placed layouts in build/measure/bad; a run that passes on one of them fails here.
MEASURE_BAD := $(MEASURE)/bad
bad_layout = BAD_LEFS="$(MEASURE_LEFS)" BAD_SOURCE=$(2) BAD_KIND=$(1) BAD_DEF=$(MEASURE_BAD)/$(1).def \
	openroad -exit -no_splash tests/measure/bad_layouts.tcl > $(MEASURE_BAD)/$(1).build.log 2>&1 \
	|| { tail -5 $(MEASURE_BAD)/$(1).build.log; exit 1; }
# a measurement on a bad input must fail, and with the expected line
expect_failure = $(MAKE) --no-print-directory $(2) MEASURE=$(MEASURE_BAD)/$(1) $(3) > $(MEASURE_BAD)/$(1).out 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS)' $(MEASURE_BAD)/$(1).out | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(4)' $(MEASURE_BAD)/$(1).out; then echo "caught $(1)"; \
	else echo "MISS $(1): no failure '$(4)'"; exit 1; fi

measure-tests: measure-dry-inputs
	@mkdir -p $(MEASURE_BAD)
	@$(call bad_layout,m7,build/top/place/mxu.def)
	@$(call bad_layout,slvt,build/tile/place/mxu_tile.def)
	@$(call bad_layout,hold,build/tile/place/mxu_tile.def)
	@$(call bad_layout,channel_routes,build/top/place/mxu.def)
	@$(call bad_layout,detour,build/top/place/mxu.def)
	@$(call bad_layout,long_turn,build/top/place/mxu.def)
	@$(call bad_layout,off_track,build/top/place/mxu.def)
	@$(call bad_layout,spare_cluster,build/tile/place/mxu_tile.def)
	@$(call bad_layout,spare_input,build/tile/place/mxu_tile.def)
	@$(call bad_layout,spare_signal,build/top/final/mxu.def)
	@$(call bad_layout,spare_moved,build/top/final/mxu.def)
	@tclsh tests/measure/slow_wire.tcl $(MEASURE_DRY)/mxu.spef $(MEASURE_BAD)/slow_wire.spef 'u_tile_1_0:col_in[5]' 20000
	@$(call expect_failure,m7,measure-m7,MEASURE_TOP_DEF=$(MEASURE_BAD)/m7.def,M7 shapes on held tracks)
	@$(call expect_failure,slvt,measure-cells,MEASURE_TILE_DEF=$(MEASURE_BAD)/slvt.def MEASURE_TOP_DEF=build/top/place/mxu.def,SLVT share of cells in the tile)
	@$(call expect_failure,hold,measure-cells,MEASURE_TILE_DEF=$(MEASURE_BAD)/hold.def MEASURE_TOP_DEF=build/top/place/mxu.def,hold cells. share of cell area in the tile)
	@$(call expect_failure,spare_cluster,measure-spares,MEASURE_TILE_DEF=$(MEASURE_BAD)/spare_cluster.def MEASURE_TOP_DEF=build/top/place/mxu.def,spare clusters in the tile: 15)
	@$(call expect_failure,spare_input,measure-spares,MEASURE_TILE_DEF=$(MEASURE_BAD)/spare_input.def MEASURE_TOP_DEF=build/top/place/mxu.def,spare inputs not held by a tie cell of their cluster in the tile: 1)
	@printf '# spare cells that the change uses\nspare_0_7_nand_1\n' > $(MEASURE_BAD)/spares_other.txt
	@printf '# spare cells that the change uses\n\nspare_0_7_nand_0\n' > $(MEASURE_BAD)/spares_used.txt
	@printf 'spare_0_7_nand_0\nspare_3_2_nand_0\n' > $(MEASURE_BAD)/spares_unknown.txt
	@$(call expect_failure,spare_unlisted,measure-spares,MEASURE_TOP_DEF=$(MEASURE_BAD)/spare_signal.def MEASURE_SPARES_USED=,spare inputs not held by a tie cell of their cluster in the strip: 1 (spare_0_7_nand_0/A))
	@$(call expect_failure,spare_left_off,measure-spares,MEASURE_TOP_DEF=$(MEASURE_BAD)/spare_signal.def MEASURE_SPARES_USED=$(MEASURE_BAD)/spares_other.txt,spare inputs not held by a tie cell of their cluster in the strip: 1 (spare_0_7_nand_0/A))
	@$(call expect_failure,spare_unknown,measure-spares,MEASURE_SPARES_USED=$(MEASURE_BAD)/spares_unknown.txt,spare cells that a change in metal uses in the strip: 1 .*no spare cell of the strip: spare_3_2_nand_0)
	@$(call expect_failure,spare_moved,measure-spares,MEASURE_TOP_DEF=$(MEASURE_BAD)/spare_moved.def MEASURE_SPARES_USED=$(MEASURE_BAD)/spares_used.txt,spare cells in the strip off their cluster.s run along one row: 1 (spare_0_7_nand_0))
	@$(MAKE) --no-print-directory measure-spares MEASURE=$(MEASURE_BAD)/spare_listed MEASURE_TOP_DEF=$(MEASURE_BAD)/spare_signal.def \
		MEASURE_SPARES_USED=$(MEASURE_BAD)/spares_used.txt > $(MEASURE_BAD)/spare_listed.out 2>&1; status=$$?; \
		grep -E '^(FAIL|PASS)' $(MEASURE_BAD)/spare_listed.out | sed 's/^/  /'; \
		if [ $$status -eq 0 ] && grep -q '^PASS spare cells that a change in metal uses in the strip: 1 (spare_0_7_nand_0)' \
		$(MEASURE_BAD)/spare_listed.out; then echo "a listed spare on a signal net passes"; \
		else echo "MISS spare_listed: the listed spare does not pass"; exit 1; fi
	@$(MAKE) --no-print-directory measure-neighbours MEASURE=$(MEASURE_BAD)/channel_routes \
		MEASURE_TOP_DEF=$(MEASURE_BAD)/channel_routes.def > $(MEASURE_BAD)/channel_routes.out 2>&1; \
		grep -E '^(FAIL|PASS)' $(MEASURE_BAD)/channel_routes.out | sed 's/^/  /'; \
		for rule in 'do not face' 'longer than' 'leave their channel'; do \
		grep -q "^PASS neighbour nets .*$$rule" $(MEASURE_BAD)/channel_routes.out \
		|| { echo "MISS channel_routes: straight wires fail '$$rule'"; exit 1; }; done; echo "straight channel wires pass"
	@$(call expect_failure,detour,measure-neighbours,MEASURE_TOP_DEF=$(MEASURE_BAD)/detour.def,neighbour nets longer than)
	@$(call expect_failure,long_turn,measure-neighbours,MEASURE_TOP_DEF=$(MEASURE_BAD)/long_turn.def,neighbour nets longer than)
	@$(call expect_failure,off_track,measure-neighbours,MEASURE_TOP_DEF=$(MEASURE_BAD)/off_track.def,neighbour nets whose pins do not face)
	@$(call expect_failure,slow_wire,measure-flat-timing-SS,$(MEASURE_DRY_SETTINGS) MEASURE=$(MEASURE_BAD)/slow_wire \
		MEASURE_TOP_SPEF=$(MEASURE_BAD)/slow_wire.spef MEASURE_FLAGS="MEASURE_DRY_RUN=1 MEASURE_IDEAL_CLOCKS=1",setup at SS on 48 neighbour pairs)

# worst slack by path class at each level, from sign-off's endpoint lists (func mode: setup at SS,
# hold at SS and FF), for the run records
SLACK_SIGNOFF ?= build/signoff
SLACK_CLASSES := $(foreach level,mxu_tile mxu,$(foreach run,SS_max SS_min FF_min,$(MEASURE)/slack_classes/$(level)_$(run).txt))

.PHONY: slack-classes
slack-classes:
	@mkdir -p $(MEASURE)/slack_classes
	@for file in $(SLACK_CLASSES); do name=$$(basename $$file .txt); level=$${name%_*_*}; run=$${name#$${level}_}; \
		SLACK_TSV=$(SLACK_SIGNOFF)/$$level/timing/func/$${run%_*}/sta.tsv SLACK_CHECK=$${run#*_} SLACK_OUT=$$file \
		tclsh scripts/slack_by_class.tcl || exit 1; done
