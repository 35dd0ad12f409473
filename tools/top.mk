# clock tree, repair, routing and fill of the top, a stage a call
# The top's stages follow tools/flow.mk's placement and use its flow call. The strip's tree is
# designed in flow/top_pre_cts.tcl, which reaches laypnr's skew and slew options through
# tools/clock_limits.tcl; the H-tree to the tiles is built by flow/top_clock_tree.tcl.

# the bump points that the power grid step found, for the sources of signoff/mxu.toml
build/top/place/feed_points.toml: build/top/place/mxu.odb
	cp $(call reports,top,mxu)/feed_points.toml $@

TOP_NOTES := build/top/notes
top_note = mkdir -p $(TOP_NOTES) && cp $(call reports,top,mxu)/$(1)_figures.txt $(TOP_NOTES)/$(1).txt && \
	cp $(call reports,top,mxu)/$(1)_clock.txt $(TOP_NOTES)/$(1)_clock.txt

# The steps reach laypnr's own settings through hooks in this folder, which then source the
# flow's hooks.
$(top_results)/4_cts.odb: build/top/place/mxu.odb build/top/place/feed_points.toml tools/top_pre_cts.tcl \
	tools/top_repair.tcl
	$(call orfs,mxu,top) PRE_CTS_TCL=$(CURDIR)/tools/top_pre_cts.tcl CLOCK_LIMITS_TCL=$(CURDIR)/tools/clock_limits.tcl do-cts
	@$(call top_note,4_cts)
	@echo "mxu after the tree and repair:" $$(cat $(TOP_NOTES)/4_cts.txt)

# Global routing is judged here, before detailed routing: its overflow, from the router's own
# summary, joins the stage's figures.
$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb tools/top_pre_grt.tcl
	$(call orfs,mxu,top) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_pre_grt.tcl do-5_1_grt
	@$(call top_note,5_1_grt)
	@grep -E '^\[INFO GRT-0(096|018)\]|^Total ' $(call logs,top,mxu)/5_1_grt.log | tail -3 >> $(TOP_NOTES)/5_1_grt.txt
	@echo "mxu on global routes:" $$(cat $(TOP_NOTES)/5_1_grt.txt)

$(top_results)/5_route.odb: $(top_results)/5_1_grt.odb tools/top_post_drt.tcl
	$(call orfs,mxu,top) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/top_post_drt.tcl do-5_2_route do-5_3_fillcell \
		do-5_route do-5_route.sdc
	@mkdir -p $(TOP_NOTES)
	@echo "router_violations $$(grep -c 'violation type' $(call reports,top,mxu)/5_route_drc.rpt || true)" \
		> $(TOP_NOTES)/5_route.txt
	@cat $(call reports,top,mxu)/5_2_route_m7.txt >> $(TOP_NOTES)/5_route.txt
	@echo "mxu routed:" $$(cat $(TOP_NOTES)/5_route.txt)

# final database, DEF and GDS, with the tile's GDS merged in
# The GDS is streamed in the flow's own folder, where the layer file finds its LEFs; streamed
# from a copy of the DEF elsewhere it would lose its vias.
TOP_FINAL := build/top/final/mxu.def build/top/final/mxu.gds build/top/final/mxu.odb build/top/final/mxu.v

$(TOP_FINAL) &: $(top_results)/5_route.odb build/tile/final/mxu_tile.gds
	$(call orfs,mxu,top) do-finish do-gds
	mkdir -p build/top/final
	cp $(top_results)/6_final.def build/top/final/mxu.def
	cp $(top_results)/6_final.gds build/top/final/mxu.gds
	cp $(top_results)/6_final.odb build/top/final/mxu.odb
	cp $(top_results)/6_final.v build/top/final/mxu.v
	@$(call top_note,6_final)
	@cp $(call reports,top,mxu)/6_final_m7.txt $(TOP_NOTES)/6_final_m7.txt
	@echo "mxu final:" $$(cat $(TOP_NOTES)/6_final.txt)

.PHONY: top-cts top-grt top-route top-final
top-cts: $(top_results)/4_cts.odb
top-grt: $(top_results)/5_1_grt.odb
top-route: $(top_results)/5_route.odb
top-final: $(TOP_FINAL)

# sign-off's early check reads the tile's LEF as the top's layout does
early-top: build/tile/views/mxu_tile.lef
