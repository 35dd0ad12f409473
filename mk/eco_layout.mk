# release 1.1 ECO on the released top's routed database
# The released build (make top-final) is read and never written. The ECO's database, DEF,
# netlist and GDS go to build/eco/final, and its sign-off to build/eco/check/signoff.
ECO_START := build/top/final/mxu.odb
ECO_LAYOUT := build/eco/layout
ECO_FINAL := build/eco/final/mxu.odb build/eco/final/mxu.def build/eco/final/mxu.v build/eco/final/mxu.gds \
	build/eco/final/mxu.spef
ECO_FLOW_RESULTS := $(call results,eco/layout,mxu)

.PHONY: eco-synth eco-layout eco-timing eco-signoff
eco-synth: build/eco/synth/mxu.v
eco-layout: $(ECO_FINAL)

# The GDS is streamed by the flow's own step in a work folder of the ECO, from the ECO's DEF,
# with the tile's GDS merged in as for the released top.
$(ECO_FINAL) &: $(ECO_START) build/tile/final/mxu_tile.gds build/tile/views/mxu_tile.lef flow/eco/st_error.tcl
	@rm -rf $(ECO_LAYOUT)/results $(ECO_LAYOUT)/flow build/eco/final && mkdir -p $(ECO_LAYOUT) build/eco/final
	ECO_START=$(ECO_START) ECO_RESULTS=$(ECO_LAYOUT)/results ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(LAYOUT_TOOL) -exit -threads $(NUM_CORES) flow/eco/st_error.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT)/eco.log
	@if [ -s $(ECO_LAYOUT)/results/route_drc.rpt ]; then echo "the router left violations:"; \
		head -20 $(ECO_LAYOUT)/results/route_drc.rpt; exit 1; fi
	mkdir -p $(ECO_FLOW_RESULTS) $(call logs,eco/layout,mxu)
	cp $(ECO_LAYOUT)/results/mxu.def $(ECO_FLOW_RESULTS)/6_final.def
	$(call orfs,mxu,eco/layout) do-gds > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@grep -q 'No orphan cells' $(ECO_LAYOUT)/gds.log || { echo "the ECO's GDS lacks cells"; exit 1; }
	cp $(ECO_LAYOUT)/results/mxu.odb $(ECO_LAYOUT)/results/mxu.def $(ECO_LAYOUT)/results/mxu.v \
		$(ECO_LAYOUT)/results/mxu.spef build/eco/final/
	cp $(ECO_FLOW_RESULTS)/6_final.gds build/eco/final/mxu.gds

# setup and hold at SS and FF, func mode, before and after the ECO
# Both are read with the flow's extraction, and with sign-off's parasitics once the ECO's sign-off
# has run.
ECO_TIMING := build/eco/layout/timing
eco_timing = ECO_LIBS="$(call corner_libs,$(1)) build/tile/views/mxu_tile_$(2).lib" ECO_NETLIST=$(3) ECO_SPEF=$(4) \
	ECO_SDC=constraints/mxu_func.sdc ECO_CORNER=$(1) ECO_REPORT=$(ECO_TIMING)/$(5)_$(1).rpt \
	sta -no_splash -threads $(NUM_CORES) -exit flow/eco/timing.tcl > $(ECO_TIMING)/$(5)_$(1).log 2>&1 \
	|| { tail -20 $(ECO_TIMING)/$(5)_$(1).log; exit 1; }
ECO_SIGNOFF := build/eco/check/signoff

eco-timing: $(ECO_FINAL) flow/eco/timing.tcl
	@rm -rf $(ECO_TIMING) && mkdir -p $(ECO_TIMING)
	@$(call eco_timing,SS,ss,build/top/final/mxu.v,build/signoff/mxu/parasitics/SS.spef,before)
	@$(call eco_timing,FF,ff,build/top/final/mxu.v,build/signoff/mxu/parasitics/FF.spef,before)
	@$(call eco_timing,SS,ss,build/top/final/mxu.v,$(top_results)/6_final.spef,before_flow)
	@$(call eco_timing,FF,ff,build/top/final/mxu.v,$(top_results)/6_final.spef,before_flow)
	@$(call eco_timing,SS,ss,build/eco/final/mxu.v,build/eco/final/mxu.spef,after_flow)
	@$(call eco_timing,FF,ff,build/eco/final/mxu.v,build/eco/final/mxu.spef,after_flow)
	@if [ -f $(ECO_SIGNOFF)/parasitics/SS.spef ] && [ $(ECO_SIGNOFF)/parasitics/SS.spef -nt build/eco/final/mxu.def ]; then \
		$(call eco_timing,SS,ss,build/eco/final/mxu.v,$(ECO_SIGNOFF)/parasitics/SS.spef,after) && \
		$(call eco_timing,FF,ff,build/eco/final/mxu.v,$(ECO_SIGNOFF)/parasitics/FF.spef,after); fi
	@for report in $(ECO_TIMING)/*.rpt; do echo "$$(basename $$report .rpt):" $$(sed -n 4,9p $$report); done
	@! grep -E '^(setup|hold)_wns_ps -|^st_error_(setup|hold)_ps -' $(ECO_TIMING)/*.rpt

# the ECO's own sign-off, with the same limits as the released top
eco-signoff: $(ECO_FINAL) build/eco/synth/mxu.v $(ECO_DESIGN) $(TILE_VIEWS)
	signoff run signoff/mxu_eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF)
