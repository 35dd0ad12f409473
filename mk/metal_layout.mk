# release 1.5: the change in metal alone on release 1.4's routed top
# The released build (make top-final) is read and never written. The start is a copy of its DEF,
# and the change's database, DEF, netlist, parasitics and GDS go to build/metal/final.
METAL_START := build/metal/start/mxu.def
METAL_LAYOUT := build/metal/layout
METAL_FINAL := build/metal/final/mxu.def build/metal/final/mxu.odb build/metal/final/mxu.v \
	build/metal/final/mxu.spef build/metal/final/mxu.gds build/metal/final/spares_used.txt
METAL_FLOW_RESULTS := $(call results,metal/layout,mxu)
METAL_SCRIPTS := flow/metal/change.tcl flow/metal/splice.tcl flow/metal/finish.tcl
metal_session = METAL_LEFS="$(KIT_LEFS) build/tile/views/mxu_tile.lef" METAL_RESULTS=$(METAL_LAYOUT) \
	METAL_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(1) $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $(2) \
	> $(METAL_LAYOUT)/$(basename $(notdir $(2))).log 2>&1 || { tail -20 $(METAL_LAYOUT)/$(basename $(notdir $(2))).log; exit 1; }

.PHONY: metal-layout metal-timing
metal-layout: $(METAL_FINAL)

$(METAL_START): build/top/final/mxu.def
	@mkdir -p $(dir $@)
	cp $< $@

# The change is routed in a scratch session, spliced into the released DEF, and read back for the
# database, netlist and parasitics. The GDS is streamed by the flow's own step in a work folder of
# the change, with the tile's GDS merged in as for the released top.
$(METAL_FINAL) &: $(METAL_START) $(METAL_SCRIPTS) build/tile/views/mxu_tile.lef build/tile/final/mxu_tile.gds
	@rm -rf $(METAL_LAYOUT) build/metal/final && mkdir -p $(METAL_LAYOUT) build/metal/final
	@$(call metal_session,METAL_START=$(METAL_START),flow/metal/change.tcl)
	@grep '^metal:' $(METAL_LAYOUT)/change.log
	@if [ -s $(METAL_LAYOUT)/route_drc.rpt ]; then echo "the router left violations:"; \
		head -20 $(METAL_LAYOUT)/route_drc.rpt; exit 1; fi
	tclsh flow/metal/splice.tcl $(METAL_START) $(METAL_LAYOUT)/scratch.def $(METAL_LAYOUT)/changed_nets.txt \
		$(METAL_LAYOUT)/mxu.def
	@$(call metal_session,METAL_DEF=$(METAL_LAYOUT)/mxu.def,flow/metal/finish.tcl)
	mkdir -p $(METAL_FLOW_RESULTS) $(call logs,metal/layout,mxu)
	cp $(METAL_LAYOUT)/mxu.def $(METAL_FLOW_RESULTS)/6_final.def
	$(call orfs,mxu,metal/layout) do-gds > $(METAL_LAYOUT)/gds.log 2>&1 || { tail -20 $(METAL_LAYOUT)/gds.log; exit 1; }
	@grep -q 'No orphan cells' $(METAL_LAYOUT)/gds.log || { echo "the change's GDS lacks cells"; exit 1; }
	cp $(METAL_LAYOUT)/mxu.def $(METAL_LAYOUT)/mxu.odb $(METAL_LAYOUT)/mxu.v $(METAL_LAYOUT)/mxu.spef \
		$(METAL_LAYOUT)/spares_used.txt build/metal/final/
	cp $(METAL_FLOW_RESULTS)/6_final.gds build/metal/final/mxu.gds

# setup at SS and hold at FF in func mode, before and after the change
# Both are read with the flow's extraction, and with sign-off's parasitics once the change's
# sign-off has run. The through lines give the worst path through each input of the change's gates.
# The kit's libraries are read as the flat sessions read them, with unconditional clock-gate arcs.
METAL_TIMING := build/metal/timing
METAL_SIGNOFF ?= build/signoff/mxu_metal
metal_timing = METAL_LIBS="$(subst $(KIT_LIB),$(VIEWS_KIT_LIB),$(call corner_libs,$(1))) build/tile/views/mxu_tile_$(2).lib" METAL_NETLIST=$(3) METAL_SPEF=$(4) \
	METAL_SDC=constraints/mxu_func.sdc METAL_CORNER=$(1) METAL_SIDE=$(5) METAL_REPORT=$(METAL_TIMING)/$(6)_$(1).rpt \
	METAL_USED=$(7) sta -no_splash -threads $(NUM_CORES) -exit flow/metal/timing.tcl > $(METAL_TIMING)/$(6)_$(1).log 2>&1 \
	|| { tail -20 $(METAL_TIMING)/$(6)_$(1).log; exit 1; }

metal-timing: $(METAL_FINAL) flow/metal/timing.tcl $(VIEWS_KIT_LIB)/done
	@rm -rf $(METAL_TIMING) && mkdir -p $(METAL_TIMING)
	@$(call metal_timing,SS,ss,build/top/final/mxu.v,build/signoff/mxu/parasitics/SS.spef,max,before,)
	@$(call metal_timing,FF,ff,build/top/final/mxu.v,build/signoff/mxu/parasitics/FF.spef,min,before,)
	@$(call metal_timing,SS,ss,build/top/final/mxu.v,$(top_results)/6_final.spef,max,before_flow,)
	@$(call metal_timing,FF,ff,build/top/final/mxu.v,$(top_results)/6_final.spef,min,before_flow,)
	@$(call metal_timing,SS,ss,build/metal/final/mxu.v,build/metal/final/mxu.spef,max,after_flow,build/metal/final/spares_used.txt)
	@$(call metal_timing,FF,ff,build/metal/final/mxu.v,build/metal/final/mxu.spef,min,after_flow,build/metal/final/spares_used.txt)
	@if [ -f $(METAL_SIGNOFF)/parasitics/SS.spef ] && [ $(METAL_SIGNOFF)/parasitics/SS.spef -nt build/metal/final/mxu.def ]; then \
		$(call metal_timing,SS,ss,build/metal/final/mxu.v,$(METAL_SIGNOFF)/parasitics/SS.spef,max,after,build/metal/final/spares_used.txt) && \
		$(call metal_timing,FF,ff,build/metal/final/mxu.v,$(METAL_SIGNOFF)/parasitics/FF.spef,min,after,build/metal/final/spares_used.txt); fi
	@for report in $(METAL_TIMING)/*.rpt; do echo "$$(basename $$report .rpt):" $$(awk '/^(setup|hold|st_error)/' $$report); done
	@! grep -E '^(setup|hold)_wns_ps -|^st_error_(setup|hold)_ps -|^through .* -' $(METAL_TIMING)/*.rpt

# picture of the change for the run record: the strip around the used cluster
.PHONY: metal-picture
metal-picture: $(METAL_FINAL)
	@mkdir -p build/pictures
	PICTURE_LEFS="$(KIT_LEFS) build/tile/views/mxu_tile.lef" PICTURE_DEF=build/metal/final/mxu.def \
		PICTURE_NETS=$(METAL_LAYOUT)/changed_nets.txt PICTURE_AREA="0 152 24 176" PICTURE_WIDTH=450 \
		PICTURE_PNG=$(abspath build/pictures/mxu_metal_change.png) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/metal_picture.tcl > build/pictures/mxu_metal_change.png.log 2>&1
