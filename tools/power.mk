# power of the tile on the workload's activity, at any stage from placement on
# The activity comes from the placed netlist, run as every tile of the top in the simulator with
# the RTL for the strip; nets added after placement take propagated activity.
POWER_BUILD ?= build/power/tile
POWER_THREADS ?= 4
VERIFY_BUILD ?= build/verify

POWER_NETLIST_DB ?= build/tile/place/mxu_tile.odb
POWER_CELLS := $(VERIFY_BUILD)/cells/models.f
POWER_SIM_RTL = $(filter-out rtl/mxu_tile.sv,$(RTL_FILES))
POWER_SIM_BENCH := model/mxu_model_pkg.sv tb/mxu_stimulus_pkg.sv tb/mxu_tb.sv tests/power/activity_dump.sv
POWER_SIM_SCOPE := mxu_tb.dut.u_tile_0_0
POWER_SIM_PERIOD_NS ?= 1.0

.PHONY: tile-activity tile-power-estimate

$(POWER_BUILD)/netlist.v: $(POWER_NETLIST_DB) scripts/power_netlist.tcl
	@mkdir -p $(@D)
	@POWER_DB=$< POWER_NETLIST=$@ laypnr -exit scripts/power_netlist.tcl > $(POWER_BUILD)/netlist.log 2>&1 \
		|| { tail -20 $(POWER_BUILD)/netlist.log; exit 1; }

# The dump is written under another name and renamed once the bench has passed, so that a
# failed run leaves no activity behind.
$(POWER_BUILD)/activity.vcd: $(POWER_BUILD)/netlist.v $(POWER_CELLS) $(POWER_SIM_RTL) $(POWER_SIM_BENCH)
	@rm -f $@ $@.part
	@start=$$(date +%s.%N); \
	poppy sim --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
		--top mxu_tb --top activity_dump +define+ACTIVITY_SCOPE=$(POWER_SIM_SCOPE) -nospecify -f $(POWER_CELLS) \
		$(POWER_SIM_RTL) $(POWER_BUILD)/netlist.v $(POWER_SIM_BENCH) \
		+test=workload +period_ns=$(POWER_SIM_PERIOD_NS) +activity_vcd=$@.part > $(POWER_BUILD)/activity.log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(POWER_BUILD)/activity.log && ! grep -q 'BENCH FAIL' $(POWER_BUILD)/activity.log; then \
		mv $@.part $@; printf 'activity of %s from %s in %.1f s: %s\n' $(POWER_SIM_SCOPE) $(POWER_NETLIST_DB) $$seconds \
			"$$(grep -h '^FIGURE' $(POWER_BUILD)/activity.log | tr '\n' ' ')"; \
	else grep -m6 -E 'BENCH FAIL|rror' $(POWER_BUILD)/activity.log || tail -6 $(POWER_BUILD)/activity.log; \
		echo "the workload failed on the netlist of $(POWER_NETLIST_DB), exit status $$status"; exit 1; fi

tile-activity: $(POWER_BUILD)/activity.vcd

# stage databases, and the parasitics and clocks that each one can give
POWER_STAGE ?= final
power_db_place := build/tile/place/mxu_tile.odb
power_db_cts := $(tile_results)/4_cts.odb
power_db_grt := $(tile_results)/5_1_grt.odb
power_db_final := build/tile/final/mxu_tile.odb
power_parasitics_place := placement
power_parasitics_cts := placement
power_parasitics_grt := global_routing
power_parasitics_final := global_routing
power_clocks_place := ideal
power_clocks_cts := propagated
power_clocks_grt := propagated
power_clocks_final := propagated
ESTIMATE_DB = $(power_db_$(POWER_STAGE))
ESTIMATE_OUT = $(POWER_BUILD)/$(POWER_STAGE)

# Another activity file or scope can be given on the command line, and is then read as it is.
POWER_ACTIVITY ?= $(POWER_BUILD)/activity.vcd
POWER_SCOPE ?= $(subst .,/,$(POWER_SIM_SCOPE))
POWER_SDC := constraints/mxu_tile_func.sdc constraints/mxu_tile_drivers.sdc

power_estimate = POWER_LIBS="$(call corner_libs,TT)" POWER_DB=$(ESTIMATE_DB) POWER_SDC="$(POWER_SDC)" \
	POWER_PARASITICS=$(power_parasitics_$(POWER_STAGE)) POWER_CLOCKS=$(power_clocks_$(POWER_STAGE)) \
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_INSTANCES=$(ESTIMATE_OUT)/instances.tsv POWER_SUMMARY=$(ESTIMATE_OUT)/summary.txt \
	laypnr -exit -threads $(POWER_THREADS) scripts/power_estimate.tcl > $(ESTIMATE_OUT)/power.log 2>&1

tile-power-estimate: $(ESTIMATE_DB) $(filter $(POWER_BUILD)/activity.vcd,$(POWER_ACTIVITY)) scripts/power_estimate.tcl $(POWER_SDC)
	@test -n "$(ESTIMATE_DB)" || { echo "POWER_STAGE must be place, cts, grt or final, not '$(POWER_STAGE)'"; exit 1; }
	@rm -rf $(ESTIMATE_OUT) && mkdir -p $(ESTIMATE_OUT)
	@start=$$(date +%s.%N); $(power_estimate); status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status != 0 ]; then grep -E '^(Error|\[ERROR)' $(ESTIMATE_OUT)/power.log || tail -6 $(ESTIMATE_OUT)/power.log; \
		rm -f $(ESTIMATE_OUT)/instances.tsv $(ESTIMATE_OUT)/summary.txt; echo "power estimate at $(POWER_STAGE) failed"; exit 1; fi; \
	printf 'seconds %.1f\n' $$seconds >> $(ESTIMATE_OUT)/summary.txt; cat $(ESTIMATE_OUT)/summary.txt
