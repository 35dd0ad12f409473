# release 1.5: a change in metal alone on release 1.4's routed top, with release 1.4's tile

METAL_RELEASE ?= 1.5
METAL_BASE_RELEASE ?= 1.4
METAL_CHECK_THREADS ?= 4
METAL_CHECK_JOBS ?= 2

# the change's files, each of which can be given from elsewhere
METAL_TOP_DEF ?= build/metal/final/mxu.def
METAL_TOP_DB ?= build/metal/final/mxu.odb
METAL_TOP_NETLIST ?= build/metal/final/mxu.v
METAL_TOP_GDS ?= build/metal/final/mxu.gds
METAL_USED_SPARES ?= build/metal/final/spares_used.txt
METAL_START_DEF ?= build/metal/start/mxu.def
METAL_SYNTH_NETLIST ?= build/metal/synth/mxu.v
METAL_DESIGN_JSON ?= build/metal/src/design.json

# sign-off of the change, and where the checks and the hand-off are written
METAL_SIGNOFF_OUT := build/signoff/mxu_metal
METAL_CHECK_SIGNOFF ?= $(METAL_SIGNOFF_OUT)
METAL_CHECK_OUT ?= build/metal
METAL_CHECKS := $(METAL_CHECK_OUT)/checks
METAL_VIEWS := $(METAL_CHECKS)/block_views
METAL_HANDOFF := $(METAL_CHECK_OUT)/handoff

METAL_FLAT_NETLIST := $(METAL_CHECK_SIGNOFF)/layout/final.v
METAL_SIGNOFF_SPEF := $(METAL_CHECK_SIGNOFF)/parasitics/CORNER.spef
METAL_NETLISTS := $(METAL_TOP_NETLIST) build/tile/final/mxu_tile.v

.PHONY: metal-signoff metal-checks metal-handoff metal-power metal-lef-match metal-checks-tests

# sign-off of the changed top, with the same limits as release 1.4's and a [frozen] table
METAL_SIGNOFF_INPUTS := signoff/mxu_metal.toml $(METAL_TOP_DEF) $(METAL_TOP_GDS) $(METAL_START_DEF) $(METAL_SYNTH_NETLIST) \
	$(METAL_DESIGN_JSON) $(TILE_VIEWS) build/tile/final/mxu_tile.gds

metal-signoff: $(METAL_SIGNOFF_INPUTS)
	signoff run signoff/mxu_metal.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# A sign-off folder given from elsewhere is taken as it stands.
ifeq ($(METAL_CHECK_SIGNOFF),$(METAL_SIGNOFF_OUT))
$(METAL_SIGNOFF_OUT)/report.json: $(METAL_SIGNOFF_INPUTS)
	-signoff run signoff/mxu_metal.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)
endif

# every check's inputs and output folder, for a call of make
METAL_CHECK_SETTINGS = NUM_CORES=$(METAL_CHECK_THREADS) \
	MEASURE=$(METAL_CHECKS)/measure MEASURE_TOP_DEF=$(METAL_TOP_DEF) MEASURE_TOP_NETLIST=$(METAL_FLAT_NETLIST) \
	MEASURE_TOP_SPEF=$(METAL_SIGNOFF_SPEF) MEASURE_SPARES_USED=$(METAL_USED_SPARES) \
	M7_FILLED=$(METAL_CHECKS)/m7_filled M7_FILLED_JOBS=$(METAL_CHECK_JOBS) \
	SCAN_BUILD=$(METAL_CHECKS)/scan SCAN_NETLISTS="$(METAL_NETLISTS)" \
	VERIFY_BUILD=$(METAL_CHECKS)/verify RESET_X_FINAL_NETLISTS="$(METAL_NETLISTS)" \
	BLOCK_VIEWS=$(METAL_VIEWS) VIEWS_CHECK=$(METAL_CHECKS)/views VIEWS_TOP_DB=$(METAL_TOP_DB) VIEWS_TOP_DEF=$(METAL_TOP_DEF) \
	VIEWS_TOP_NETLIST=$(METAL_FLAT_NETLIST) VIEWS_TOP_SPEF=$(METAL_SIGNOFF_SPEF) \
	VIEWS_TOP_REPORT=$(METAL_CHECK_SIGNOFF)/report.json BLOCK_MATCH_JOBS=$(METAL_CHECK_JOBS) \
	HANDOFF_SDC=$(METAL_CHECKS)/handoff_sdc HANDOFF_SDC_JOBS=$(METAL_CHECK_JOBS) sdc_def.mxu=$(METAL_TOP_DEF) \
	sdc_netlist.mxu=$(METAL_TOP_NETLIST) sdc_signoff.mxu=$(METAL_CHECK_SIGNOFF) \
	L2_TRIAL=$(METAL_CHECKS)/l2_trial L2_TRIAL_LEF=$(METAL_VIEWS)/mxu.lef \
	SPARE_POWER=$(METAL_CHECKS)/power SPARE_POWER_TOP_SIGNOFF=$(METAL_CHECK_SIGNOFF) \
	RELEASE=$(METAL_RELEASE) HANDOFF_TILE_RELEASE=$(METAL_BASE_RELEASE) HANDOFF=$(METAL_HANDOFF) HANDOFF_TOP_TARGET=metal-layout \
	HANDOFF_SIGNOFF="mxu=$(METAL_CHECK_SIGNOFF)/report.json build/signoff/mxu_tile/report.json"
metal_make = $(MAKE) --no-print-directory $(METAL_CHECK_SETTINGS)

# power on the workload against the specification's goal, from the change's sign-off
# The goal is read from the locked limits. Sign-off judges it too, and either verdict fails the check.
define metal_power_script
import json, sys, tomllib
report_path, limits_path = sys.argv[1:3]
with open(limits_path, "rb") as limits:
    goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
if len(goals) != 1:
    sys.exit(f"FAIL no single power_mw goal with a maximum in {limits_path}")
goal = goals[0]["max"]
try:
    with open(report_path) as file:
        report = json.load(file)
    power = report["figures"]["power_mw"]
    items = {item["name"]: item["status"] for item in report["checks"]["goals"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL no power_mw figure or goal check in {report_path}: {error!r}")
verdict = "PASS" if power <= goal and items.get("power_mw") == "pass" else "FAIL"
print(f"{verdict} power on the workload at TT: {power:.2f} mW, goal at most {goal} mW, "
      f"sign-off's goal check {items.get('power_mw', 'absent')} ({report_path})")
sys.exit(verdict != "PASS")
endef
export metal_power_script
metal_power = python3 -c "$$metal_power_script" $(1) signoff/mxu.limits.toml

metal-power:
	@$(call metal_power,$(METAL_CHECK_SIGNOFF)/report.json)

# the changed block's abstract against release 1.4's, which the core's floorplan already holds
METAL_RELEASE_LEF ?= build/top/views/mxu.lef
METAL_LEF_MATCH := $(METAL_CHECKS)/views/release_lef.txt
lef_match = mkdir -p $(dir $(3)) && diff $(2) $(1) > $(3:.txt=.diff) 2>&1; status=$$?; \
	if [ $$status = 0 ]; then echo "PASS the block abstract equals that of release $(METAL_BASE_RELEASE): $(1) and $(2), $$(wc -l < $(1)) lines"; \
	elif [ $$status = 1 ]; then echo "FAIL the block abstract differs from that of release $(METAL_BASE_RELEASE): \
	$$(grep -c '^[<>]' $(3:.txt=.diff)) lines differ between $(2) and $(1)"; head -20 $(3:.txt=.diff) | sed 's/^/  /'; \
	else echo "FAIL the block abstracts could not be compared: $$(head -1 $(3:.txt=.diff))"; fi > $(3); \
	cat $(3); [ $$status = 0 ]

metal-lef-match:
	@$(call lef_match,$(METAL_VIEWS)/mxu.lef,$(METAL_RELEASE_LEF),$(METAL_LEF_MATCH))

# every check of the released top, on the changed top
# Each step runs even when one before it fails. The block views come first, since the abstract
# and view checks read them.
METAL_CHECK_STEPS ?= metal-power block-views check-block-lef metal-lef-match measure scan-shift reset-x-final m7-filled \
	view-match block-view-match handoff-sdc-check l2-trial spare-power

metal-checks:
	@mkdir -p $(METAL_CHECKS)/logs
	@rm -f $(METAL_CHECKS)/summary.txt
	@failed=""; for step in $(METAL_CHECK_STEPS); do start=$$(date +%s); \
		$(metal_make) $$step > $(METAL_CHECKS)/logs/$$step.log 2>&1; status=$$?; \
		if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; failed="$$failed $$step"; fi; \
		printf '%s  %-18s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(METAL_CHECKS)/summary.txt; \
		grep -E '^(PASS|FAIL|SCAN-SHIFT|RESET-X|block views at|check_block_lef:|measure_[a-z_]+:?|m7_filled:|l2_trial:|spare cells) ' \
			$(METAL_CHECKS)/logs/$$step.log | sed 's/^/      /' | tee -a $(METAL_CHECKS)/summary.txt; \
		[ $$status = 0 ] || tail -5 $(METAL_CHECKS)/logs/$$step.log | sed 's/^/      | /'; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the changed top that failed:$$failed" | tee -a $(METAL_CHECKS)/summary.txt; exit 1; fi; \
	echo "every check of the changed top passed" | tee -a $(METAL_CHECKS)/summary.txt

# bad inputs: the release abstract with one pin moved, and sign-off reports with the power over
# the goal and missing; each must fail
METAL_CHECKS_BAD := $(METAL_CHECKS)/bad
metal_expect_failure = status=$$?; grep -E '^(PASS|FAIL)' $(METAL_CHECKS_BAD)/$(1).out | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(METAL_CHECKS_BAD)/$(1).out; then echo "caught $(1)"; \
	else echo "MISS $(1): no failure '$(2)'"; exit 1; fi

metal-checks-tests:
	@rm -rf $(METAL_CHECKS_BAD) && mkdir -p $(METAL_CHECKS_BAD)
	@awk '$$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print }' $(METAL_RELEASE_LEF) \
		> $(METAL_CHECKS_BAD)/moved_pin.lef
	@($(call lef_match,$(METAL_CHECKS_BAD)/moved_pin.lef,$(METAL_RELEASE_LEF),$(METAL_CHECKS_BAD)/moved_pin.txt)) \
		> $(METAL_CHECKS_BAD)/moved_pin.out 2>&1; \
		$(call metal_expect_failure,moved_pin,the block abstract differs from that of release $(METAL_BASE_RELEASE): 2 lines differ)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 110.01; \
		json.dump(report, open(sys.argv[2], "w"))' $(METAL_CHECK_SIGNOFF)/report.json $(METAL_CHECKS_BAD)/over_goal.json
	@$(call metal_power,$(METAL_CHECKS_BAD)/over_goal.json) > $(METAL_CHECKS_BAD)/over_goal.out 2>&1; \
		$(call metal_expect_failure,over_goal,power on the workload at TT: 110.01 mW)
	@$(call metal_power,$(METAL_CHECKS_BAD)/missing/report.json) > $(METAL_CHECKS_BAD)/missing.out 2>&1; \
		$(call metal_expect_failure,missing,no power_mw figure)

# hand-off of release 1.5, built as make handoff builds release 1.4's
# A missing report is made by its own check; a check that fails there leaves its verdict in the
# manifest.
METAL_BLOCK_VIEW_FILES := $(METAL_VIEWS)/mxu.lef $(METAL_VIEWS)/mxu_ss.lib $(METAL_VIEWS)/mxu_tt.lib $(METAL_VIEWS)/mxu_ff.lib
METAL_HANDOFF_SDC_FILES := $(foreach level,mxu mxu_tile,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
	$(METAL_CHECKS)/handoff_sdc/$(level)_$(mode)_$(corner).sdc)))
METAL_MEASURE := $(METAL_CHECKS)/measure
METAL_HANDOFF_REPORTS := $(METAL_CHECK_SIGNOFF)/report.json build/signoff/mxu_tile/report.json \
	$(METAL_MEASURE)/flat_timing_SS.rpt $(METAL_MEASURE)/flat_timing_FF.rpt $(METAL_CHECKS)/m7_filled/report.txt \
	$(METAL_CHECKS)/views/check_block_lef.log $(METAL_CHECKS)/views/view_match/view_match.txt \
	$(METAL_CHECKS)/handoff_sdc/check/compare.txt $(METAL_CHECKS)/l2_trial/l2_trial.log \
	$(METAL_CHECKS)/views/block_view_match/block_view_match.txt

# A call with the change's settings makes these files by the released rules, and must not see
# these, which would call it again.
ifneq ($(BLOCK_VIEWS),$(METAL_VIEWS))
$(METAL_BLOCK_VIEW_FILES) &: $(METAL_TOP_DB) $(TILE_VIEWS) flow/block_views.tcl tools/view_timing.tcl constraints/mxu_func.sdc \
		$(METAL_CHECK_SIGNOFF)/report.json
	@$(metal_make) block-views
endif

ifneq ($(HANDOFF_SDC),$(METAL_CHECKS)/handoff_sdc)
$(METAL_HANDOFF_SDC_FILES) &: $(METAL_TOP_DEF) $(METAL_CHECK_SIGNOFF)/report.json
	@$(metal_make) handoff-sdc
endif

$(METAL_MEASURE)/flat_timing_SS.rpt $(METAL_MEASURE)/flat_timing_FF.rpt: $(METAL_MEASURE)/flat_timing_%.rpt: \
		$(METAL_CHECK_SIGNOFF)/report.json
	-@$(metal_make) measure-flat-timing-$*

$(METAL_CHECKS)/m7_filled/report.txt: $(METAL_CHECK_SIGNOFF)/report.json
	-@$(metal_make) m7-filled

$(METAL_CHECKS)/views/check_block_lef.log: $(METAL_BLOCK_VIEW_FILES)
	-@$(metal_make) check-block-lef

$(METAL_CHECKS)/views/view_match/view_match.txt: $(METAL_CHECK_SIGNOFF)/report.json $(TILE_VIEWS)
	-@$(metal_make) view-match

$(METAL_CHECKS)/handoff_sdc/check/compare.txt: $(METAL_HANDOFF_SDC_FILES)
	-@$(metal_make) handoff-sdc-check

$(METAL_CHECKS)/l2_trial/l2_trial.log: $(METAL_BLOCK_VIEW_FILES)
	-@$(metal_make) l2-trial

$(METAL_CHECKS)/views/block_view_match/block_view_match.txt: $(METAL_BLOCK_VIEW_FILES) $(METAL_CHECK_SIGNOFF)/report.json
	-@$(metal_make) block-view-match

metal-handoff: $(METAL_TOP_DEF) $(METAL_TOP_NETLIST) $(METAL_TOP_GDS) $(TILE_FINAL) $(TILE_VIEWS) $(METAL_BLOCK_VIEW_FILES) \
		$(METAL_HANDOFF_SDC_FILES) $(METAL_HANDOFF_REPORTS)
	@rm -rf $(METAL_HANDOFF) && mkdir -p $(METAL_HANDOFF)
	cp $(METAL_TOP_GDS) $(METAL_HANDOFF)/mxu.gds
	cp $(METAL_TOP_NETLIST) $(METAL_HANDOFF)/mxu.v
	cp $(METAL_TOP_DEF) $(METAL_HANDOFF)/mxu.def
	cp build/tile/final/mxu_tile.gds build/tile/final/mxu_tile.v $(METAL_HANDOFF)/
	cp $(TILE_VIEWS) $(METAL_BLOCK_VIEW_FILES) $(METAL_HANDOFF)/
	for corner in SS TT FF; do cp $(METAL_CHECK_SIGNOFF)/parasitics/$$corner.spef $(METAL_HANDOFF)/mxu_$$corner.spef \
		&& cp build/signoff/mxu_tile/parasitics/$$corner.spef $(METAL_HANDOFF)/mxu_tile_$$corner.spef || exit 1; done
	cp $(METAL_HANDOFF_SDC_FILES) $(METAL_HANDOFF)/
	cp $(METAL_MEASURE)/flat_timing_SS.rpt $(METAL_MEASURE)/flat_timing_FF.rpt $(METAL_HANDOFF)/
	cp $(METAL_CHECKS)/m7_filled/report.txt $(METAL_HANDOFF)/m7_filled_report.txt
	@$(metal_make) handoff-manifest
