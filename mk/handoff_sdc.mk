HANDOFF_SDC ?= build/handoff_sdc
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_JOBS ?= 4

# constraints of each level and mode as the hand-off carries them, with the port budgets against a
# named register's clock pin, so that they source nothing
sdc_sources.mxu_func := constraints/mxu_func.sdc
sdc_sources.mxu_shift := constraints/mxu_shift.sdc
sdc_sources.mxu_tile_func := constraints/mxu_tile_func.sdc constraints/mxu_tile_drivers.sdc
sdc_sources.mxu_tile_shift := constraints/mxu_tile_shift.sdc constraints/mxu_tile_drivers.sdc
sdc_def.mxu ?= build/top/final/mxu.def
sdc_def.mxu_tile := build/tile/final/mxu_tile.def
sdc_lefs.mxu := $(KIT_LEFS) build/tile/views/mxu_tile.lef
sdc_lefs.mxu_tile := $(KIT_LEFS)
sdc_macro_lib.mxu := build/tile/views/mxu_tile_CORNER.lib
sdc_macro_lib.mxu_tile :=
sdc_netlist.mxu ?= build/top/final/mxu.v
sdc_netlist.mxu_tile := build/tile/final/mxu_tile.v
sdc_signoff.mxu ?= build/signoff/mxu
sdc_signoff.mxu_tile := build/signoff/mxu_tile

HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_FILES := $(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(HANDOFF_SDC)/$(level)_$(mode)_$(call lower_corner,$(corner)).sdc)))

# one file a level, mode and corner, each from a session of that corner alone
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(2)_$(call lower_corner,$(3)).sdc: $$(sdc_sources.$(1)_$(2)) $$(sdc_def.$(1)) $$(sdc_signoff.$(1))/report.json \
		scripts/handoff_sdc.tcl $(VIEWS_KIT_LIB)/done
	@mkdir -p $(HANDOFF_SDC)
	@SDC_LEVEL=$(1) SDC_CORNER=$(3) SDC_LEFS="$$(sdc_lefs.$(1))" SDC_DEF=$$(sdc_def.$(1)) SDC_LIB_DIR=$(VIEWS_KIT_LIB) \
		SDC_MACRO_LIB=$$(sdc_macro_lib.$(1)) SDC_SPEF=$$(sdc_signoff.$(1))/parasitics/CORNER.spef \
		SDC_FILES="$$(sdc_sources.$(1)_$(2))" SDC_OUT=$$@ \
		openroad -exit -no_splash -threads $(HANDOFF_SDC_THREADS) scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
		|| { grep -E '^(FAIL|Error)' $$(@:.sdc=.log); rm -f $$@; exit 1; }
	@grep -E '^(reference|wrote)' $$(@:.sdc=.log)
endef
$(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-tests
handoff-sdc:
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SDC_FILES)

# each hand-off constraint file read in a plain timing session with the hand-off netlist, the tile's
# view and sign-off's parasitics, at SS and FF: its worst slacks must equal sign-off's within 1 ps
HANDOFF_SDC_MARGIN_PS ?= 1
HANDOFF_SDC_CHECK := $(HANDOFF_SDC)/check
sdc_check = mkdir -p $(dir $(5))endpoints && CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(sdc_netlist.$(1)) \
	CHECK_SPEF=$(sdc_signoff.$(1))/parasitics/$(3).spef CHECK_SDC="$(4)" CHECK_LIB_DIR=$(VIEWS_KIT_LIB) \
	CHECK_MACRO_LIB=$(subst CORNER,$(call lower_corner,$(3)),$(sdc_macro_lib.$(1))) CHECK_TABLE=$(5) \
	CHECK_ENDPOINTS=$(dir $(5))endpoints/$(notdir $(5)) \
	sta -no_splash -threads $(HANDOFF_SDC_THREADS) -exit scripts/handoff_sdc_check.tcl > $(5:.txt=.log) 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(5:.txt=.log); exit 1; }
HANDOFF_SDC_TABLES := $(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(HANDOFF_SDC_CHECK)/$(level)_$(mode)_$(corner).txt)))

define handoff_sdc_check_rule
$(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3).txt: $(HANDOFF_SDC)/$(1)_$(2)_$(call lower_corner,$(3)).sdc scripts/handoff_sdc_check.tcl \
		$(VIEWS_KIT_LIB)/done
	@$$(call sdc_check,$(1),$(2),$(3),$(HANDOFF_SDC)/$(1)_$(2)_$(call lower_corner,$(3)).sdc,$$@)
endef
$(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner))))))

sdc_tables_of = $(subst $(space),$(comma),$(filter $(HANDOFF_SDC_CHECK)/$(1)_f% $(HANDOFF_SDC_CHECK)/$(1)_s%,$(HANDOFF_SDC_TABLES)))
space := $(subst ,, )
comma := ,

handoff-sdc-check: handoff-sdc
	@rm -rf $(HANDOFF_SDC_CHECK)
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SDC_TABLES)
	@tclsh scripts/compare_handoff_sdc.tcl $(HANDOFF_SDC_MARGIN_PS) \
		$(sdc_signoff.mxu)/report.json=$(call sdc_tables_of,mxu) \
		$(sdc_signoff.mxu_tile)/report.json=$(call sdc_tables_of,mxu_tile) > $(HANDOFF_SDC_CHECK)/compare.txt; \
		status=$$?; tclsh scripts/compare_handoff_endpoints.tcl $(HANDOFF_SDC_MARGIN_PS) \
		$(sdc_signoff.mxu)=$(subst $(HANDOFF_SDC_CHECK)/,$(HANDOFF_SDC_CHECK)/endpoints/,$(call sdc_tables_of,mxu)) \
		$(sdc_signoff.mxu_tile)=$(subst $(HANDOFF_SDC_CHECK)/,$(HANDOFF_SDC_CHECK)/endpoints/,$(call sdc_tables_of,mxu_tile)) \
		>> $(HANDOFF_SDC_CHECK)/compare.txt || status=1; cat $(HANDOFF_SDC_CHECK)/compare.txt; exit $$status

# a bad input: the top's constraints with the op_ready budget 20 ps tighter must fail at SS, in the
# worst output slack where op_ready holds it, and at op_ready's own endpoint in any case
handoff-sdc-tests: $(HANDOFF_SDC)/mxu_func_ss.sdc
	@mkdir -p $(HANDOFF_SDC)/bad
	@sed '/\[get_ports op_ready\]/s/-max 550 /-max 570 /' $(HANDOFF_SDC)/mxu_func_ss.sdc > $(HANDOFF_SDC)/bad/mxu_func.sdc
	@if cmp -s $(HANDOFF_SDC)/mxu_func_ss.sdc $(HANDOFF_SDC)/bad/mxu_func.sdc; then \
		echo "MISS: the op_ready budget was not found to change"; exit 1; fi
	@$(call sdc_check,mxu,func,SS,$(HANDOFF_SDC)/bad/mxu_func.sdc,$(HANDOFF_SDC)/bad/mxu_func_SS.txt)
	@tclsh scripts/compare_handoff_sdc.tcl $(HANDOFF_SDC_MARGIN_PS) $(sdc_signoff.mxu)/report.json=$(HANDOFF_SDC)/bad/mxu_func_SS.txt \
		> $(HANDOFF_SDC)/bad/compare.txt; status=$$?; grep '^FAIL' $(HANDOFF_SDC)/bad/compare.txt | sed 's/^/  /'; \
		if [ $$status -ne 0 ] && grep -q '^FAIL mxu output_setup/func/SS' $(HANDOFF_SDC)/bad/compare.txt; \
		then echo "caught the changed op_ready budget in the worst output slack"; \
		else echo "not seen in the worst output slack, which op_ready does not hold"; fi
	@tclsh scripts/compare_handoff_endpoints.tcl $(HANDOFF_SDC_MARGIN_PS) \
		$(sdc_signoff.mxu)=$(HANDOFF_SDC)/bad/endpoints/mxu_func_SS.txt > $(HANDOFF_SDC)/bad/endpoints.txt; \
		status=$$?; grep '^FAIL' $(HANDOFF_SDC)/bad/endpoints.txt | sed 's/^/  /'; \
		if [ $$status -ne 0 ] && grep -q '^FAIL mxu_func_SS: 1 endpoints differ .* at max op_ready$$' $(HANDOFF_SDC)/bad/endpoints.txt; \
		then echo "caught the changed op_ready budget at its endpoint"; \
		else echo "MISS: the changed op_ready budget passes the endpoint comparison"; exit 1; fi
