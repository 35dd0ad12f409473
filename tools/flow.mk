NUM_CORES ?= 8

TILE_VIEWS := build/tile/views/mxu_tile.lef build/tile/views/mxu_tile_ss.lib build/tile/views/mxu_tile_tt.lib \
	build/tile/views/mxu_tile_ff.lib

RTL_PKG := rtl/mxu_pkg.sv
RTL_FILES = $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

# the layout tool, for scripts that read its databases
LAYOUT_TOOL := $(shell command -v laypnr)

# synthesis by gatesyn
synth_run = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_LIBS="$(SS_LIBS) $(5)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

build/tile/synth/mxu_tile.v: $(RTL_FILES) constraints/mxu_tile_flow.sdc constraints/mxu_tile_func.sdc tools/synth.tcl flow/kit.mk
	@mkdir -p build/tile/synth
	@$(call synth_run,mxu_tile,build/tile/synth,constraints/mxu_tile_flow.sdc,,)
	@grep FLOW-040 build/tile/synth/synth.log

# The top keeps mxu_tile as a black box, timed by the placed tile's view at the slow corner.
build/top/synth/mxu.v: $(RTL_FILES) constraints/mxu_flow.sdc constraints/mxu_func.sdc tools/synth.tcl flow/kit.mk build/tile/views/mxu_tile_ss.lib
	@mkdir -p build/top/synth
	@$(call synth_run,mxu,build/top/synth,constraints/mxu_flow.sdc,mxu_tile,build/tile/views/mxu_tile_ss.lib)
	@grep FLOW-040 build/top/synth/synth.log

.PHONY: synth-tile synth-top
synth-tile: build/tile/synth/mxu_tile.v
synth-top: build/top/synth/mxu.v

# place and route: the stock flow on laypnr, with the netlist of gatesyn
# The flow's synthesis step only copies the netlist in. Its later steps would all run again at
# every call unless make is told that the copied netlist and constraints are up to date.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(2)/flow OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1
results = $(CURDIR)/build/$(1)/flow/results/asap7/$(2)/base
logs = $(CURDIR)/build/$(1)/flow/logs/asap7/$(2)/base
reports = $(CURDIR)/build/$(1)/flow/reports/asap7/$(2)/base
tile_results := $(call results,tile,mxu_tile)
top_results := $(call results,top,mxu)

# A constraint that names nothing is only a warning of the timer when the flow first reads the
# constraints; it fails the run here.
define place_level
	rm -rf build/$(1)/flow
	$(call orfs,$(2),$(1)) synth
	$(call orfs,$(2),$(1)) -o $(call results,$(1),$(2))/1_2_yosys.v -o $(call results,$(1),$(2))/1_2_yosys.sdc place
	@if grep -E 'STA-036[0-9]|STA-047[0-9]' $(call logs,$(1),$(2))/1_synth.log $(call logs,$(1),$(2))/2_1_floorplan.log; then \
		echo "constraints of $(2) name objects that the design lacks"; exit 1; fi
	mkdir -p build/$(1)/place
	cp $(call results,$(1),$(2))/3_5_place_dp.def build/$(1)/place/$(2).def
	cp $(call results,$(1),$(2))/3_place.odb build/$(1)/place/$(2).odb
	@echo "$(2) placed:" $$(cat $(call reports,$(1),$(2))/place_wns_slow.rpt) $$(cat $(call reports,$(1),$(2))/place_tns_slow.rpt)
endef

# The top's own hooks and the views' scripts are left out of the tile's, so that work on the top or
# the views does not rebuild the tile.
TILE_FLOW := $(filter-out flow/top_% flow/block_views.tcl flow/tile_views.tcl,$(wildcard flow/*.tcl)) flow/kit.mk flow/mxu_tile/config.mk constraints/mxu_tile_flow.sdc \
	constraints/mxu_tile_func.sdc constraints/mxu_tile_drivers.sdc
TOP_FLOW := $(wildcard flow/*.tcl) flow/kit.mk flow/mxu/config.mk constraints/mxu_flow.sdc

build/tile/place/mxu_tile.def build/tile/place/mxu_tile.odb &: build/tile/synth/mxu_tile.v $(TILE_FLOW)
	$(call place_level,tile,mxu_tile)
	cp $(call reports,tile,mxu_tile)/feed_points.toml build/tile/place/feed_points.toml

build/top/place/mxu.def build/top/place/mxu.odb &: build/top/synth/mxu.v $(TILE_VIEWS) $(TOP_FLOW)
	$(call place_level,top,mxu)

.PHONY: tile-place top-place
tile-place: build/tile/place/mxu_tile.def
top-place: build/top/place/mxu.def

# tile views from the routed tile, one corner a session
# The functional constraints are read without constraints/mxu_tile_drivers.sdc, since a driving
# cell would be counted into every arc of a view.
tile_view = VIEW_LEFS="$(KIT_LEFS)" VIEW_LIBS="$(call corner_libs,$(1))" VIEW_DB=build/tile/final/mxu_tile.odb \
	VIEW_SDC=constraints/mxu_tile_func.sdc VIEW_LIB=build/tile/views/mxu_tile_$(2).lib PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_TIMING_TCL=tools/view_timing.tcl $(3) \
	laypnr -exit -threads $(NUM_CORES) flow/tile_views.tcl > build/tile/views/$(2).log 2>&1 \
	|| { tail -20 build/tile/views/$(2).log; exit 1; }

$(TILE_VIEWS) &: build/tile/final/mxu_tile.odb flow/tile_views.tcl tools/view_timing.tcl constraints/mxu_tile_func.sdc
	@mkdir -p build/tile/views build/tile/notes
	@$(call tile_view,SS,ss,VIEW_LEF=build/tile/views/mxu_tile.lef)
	@$(call tile_view,TT,tt,)
	@$(call tile_view,FF,ff,)
	@for corner in ss tt ff; do cp build/tile/views/mxu_tile_$${corner}_figures.txt build/tile/notes/views_$${corner}.txt; \
		echo "tile views at $$corner:" $$(cat build/tile/views/mxu_tile_$${corner}_figures.txt); done

.PHONY: tile-views
tile-views: $(TILE_VIEWS)

# equivalence of the placed tile with its RTL
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder under build, with its inputs one folder below. The RTL ties the scan outputs low and the
# layout joins them to the chains, so both sides lose them; scan_en is held low.
TILE_EQ := build/tile/equivalence
EQ_LIBS := $(foreach lib,$(SS_LIBS),in/$(notdir $(lib:.gz=)))

.PHONY: tile-equivalence
tile-equivalence: build/tile/place/mxu_tile.odb build/tile/synth/mxu_tile.v
	@rm -rf $(TILE_EQ) && mkdir -p $(TILE_EQ)/in
	@for lib in $(SS_LIBS); do gunzip -cf $$lib > $(TILE_EQ)/in/$$(basename $${lib%.gz}); done
	@gatesyn ref --top mxu_tile $(addprefix --lib $(TILE_EQ)/,$(EQ_LIBS)) --remove-port scan_out_e --remove-port scan_out_w \
		-o $(TILE_EQ)/in/ref.v --findings $(TILE_EQ)/in/ref.findings $(RTL_FILES) > $(TILE_EQ)/ref.log 2>&1 \
		|| { tail -20 $(TILE_EQ)/ref.log; exit 1; }
	@EQ_DB=build/tile/place/mxu_tile.odb EQ_NET=$(TILE_EQ)/in/net.v EQ_REMOVE_PORTS="scan_out_e scan_out_w" \
		laypnr -exit tools/eqcheck_netlist.tcl > $(TILE_EQ)/netlist.log 2>&1 || { tail -20 $(TILE_EQ)/netlist.log; exit 1; }
	@cp -r build/tile/synth/stages $(TILE_EQ)/in/stages
	@cd $$(realpath $(TILE_EQ)) && EQ_REF=in/ref.v EQ_NET=in/net.v EQ_HINTS=in/stages \
		tclsh $(CURDIR)/tools/eqcheck_job.tcl job.yaml mxu_tile mx_clk 900 $(NUM_CORES) $(EQ_LIBS)
	@cd $$(realpath $(TILE_EQ)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# clock tree, repair, routing and fill of the tile, a stage a call
# Each call runs the flow's stage unconditionally, from the stage before it. The figures of each
# stage are copied to build/tile/notes for the run records.
#
# The tile's tree is designed by flow/tile_clock_tree.tcl. tools/clock_limits.tcl turns its skew
# limit and slew aim into laypnr's options; without -max_skew the tree builder spends skew on
# timing, and the port registers leave the mean arrival.
tile_stage = CLOCK_LIMITS_TCL=$(CURDIR)/tools/clock_limits.tcl $(call orfs,mxu_tile,tile) $(1)
TILE_NOTES := build/tile/notes
tile_note = mkdir -p $(TILE_NOTES) && cp $(call reports,tile,mxu_tile)/$(1)_figures.txt $(TILE_NOTES)/$(1).txt

$(tile_results)/4_cts.odb: build/tile/place/mxu_tile.odb
	$(call tile_stage,do-cts)
	@$(call tile_note,4_cts)
	@echo "mxu_tile after the tree and repair:" $$(cat $(TILE_NOTES)/4_cts.txt)

# Global routing is judged here, before detailed routing. The total overflow and usage of the
# router's last congestion table join the stage's figures.
$(tile_results)/5_1_grt.odb: $(tile_results)/4_cts.odb
	$(call tile_stage,do-5_1_grt)
	@$(call tile_note,5_1_grt)
	@awk '/^Total +[0-9]/ { last = $$0 } END { split(last, field); print "grt_usage " field[4]; print "grt_overflow " field[9] }' \
		$(call logs,tile,mxu_tile)/5_1_grt.log >> $(TILE_NOTES)/5_1_grt.txt
	@echo "mxu_tile on global routes:" $$(cat $(TILE_NOTES)/5_1_grt.txt)

$(tile_results)/5_route.odb: $(tile_results)/5_1_grt.odb
	$(call tile_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@echo "router_violations $$(grep -c 'violation type' $(call reports,tile,mxu_tile)/5_route_drc.rpt || true)" \
		> $(TILE_NOTES)/5_route.txt
	@echo "mxu_tile routed:" $$(cat $(TILE_NOTES)/5_route.txt)

# final database, DEF and GDS
# The GDS is streamed in the flow's own folder, where the layer file finds its LEFs; streamed
# from a copy of the DEF elsewhere it would lose its vias.
TILE_FINAL := build/tile/final/mxu_tile.def build/tile/final/mxu_tile.gds build/tile/final/mxu_tile.odb \
	build/tile/final/mxu_tile.v

$(TILE_FINAL) &: $(tile_results)/5_route.odb
	$(call tile_stage,do-finish do-gds)
	mkdir -p build/tile/final
	cp $(tile_results)/6_final.def build/tile/final/mxu_tile.def
	cp $(tile_results)/6_final.gds build/tile/final/mxu_tile.gds
	cp $(tile_results)/6_final.odb build/tile/final/mxu_tile.odb
	cp $(tile_results)/6_final.v build/tile/final/mxu_tile.v

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: $(tile_results)/4_cts.odb
tile-grt: $(tile_results)/5_1_grt.odb
tile-route: $(tile_results)/5_route.odb
tile-final: $(TILE_FINAL)
