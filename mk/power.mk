POWER_LEVEL ?= mxu_tile
POWER_THREADS ?= 4
POWER_OUT ?= build/power/$(POWER_LEVEL).txt
POWER_LOG ?= build/power/$(POWER_LEVEL).log

# sign-off's power by instance and the routed database of each level
power_tsv_mxu_tile := build/signoff/mxu_tile/power/instances.tsv
power_db_mxu_tile := build/tile/final/mxu_tile.odb
power_tsv_mxu := build/signoff/mxu/power/instances.tsv
power_db_mxu := build/top/final/mxu.odb
POWER_TSV ?= $(power_tsv_$(POWER_LEVEL))
POWER_DB ?= $(power_db_$(POWER_LEVEL))
POWER_REPORT ?=

.PHONY: power-breakdown

# power by class and unit, which fails on a missing input or a total that differs from sign-off's
power-breakdown:
	@mkdir -p $(dir $(POWER_OUT)) $(dir $(POWER_LOG))
	@POWER_TSV=$(POWER_TSV) POWER_DB=$(POWER_DB) POWER_LEVEL=$(POWER_LEVEL) POWER_OUT=$(POWER_OUT) \
		POWER_REPORT=$(POWER_REPORT) $(LAYOUT_TOOL) -exit -no_splash -threads $(POWER_THREADS) \
		scripts/power_breakdown.tcl > $(POWER_LOG) 2>&1; status=$$?; \
		grep -E '^(power_breakdown|Error)' $(POWER_LOG); exit $$status
