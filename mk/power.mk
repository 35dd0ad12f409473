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

# what the spare cells cost at each level: in shift mode at TT and SS from the timer's default
# activity (leakage, and the spare clock gates' and flip-flops' clock power), and in functional mode
# from sign-off's power by instance on the workload
SPARE_POWER ?= build/power
SPARE_POWER_OUT ?= $(SPARE_POWER)/spares.txt
SPARE_POWER_TILE_SIGNOFF ?= build/signoff/mxu_tile
SPARE_POWER_TOP_SIGNOFF ?= build/signoff/mxu

.PHONY: spare-power
spare-power: $(VIEWS_KIT_LIB)/done
	@mkdir -p $(SPARE_POWER) && rm -f $(SPARE_POWER_OUT)
	@for level in mxu_tile mxu; do \
		signoff=$$([ $$level = mxu ] && echo $(SPARE_POWER_TOP_SIGNOFF) || echo $(SPARE_POWER_TILE_SIGNOFF)); \
		for corner in TT SS; do \
		SPARE_POWER_CORNER=$$corner MEASURE_LIB_DIR=$(MEASURE_LIB_DIR) SPARE_POWER_MODE=shift \
		SPARE_POWER_EXTRA_LIBS="$$([ $$level = mxu ] && echo build/tile/views/mxu_tile_$$(echo $$corner | tr A-Z a-z).lib)" \
		SPARE_POWER_NETLIST=$$signoff/layout/final.v SPARE_POWER_TOP=$$level \
		SPARE_POWER_SPEF=$$signoff/parasitics/$$corner.spef \
		SPARE_POWER_SDC=$$([ $$level = mxu ] && echo constraints/mxu_shift.sdc || echo constraints/mxu_tile_shift.sdc) \
		sta -no_splash -threads $(POWER_THREADS) -exit scripts/spare_power.tcl > $(SPARE_POWER)/spares_$${level}_$$corner.log 2>&1; \
		grep -E '^(spare cells|FAIL)' $(SPARE_POWER)/spares_$${level}_$$corner.log | tee -a $(SPARE_POWER_OUT); \
		grep -q '^spare cells' $(SPARE_POWER)/spares_$${level}_$$corner.log || exit 1; done; \
		tsv=$$signoff/power/instances.tsv; test -f $$tsv || { echo "FAIL $$tsv is missing"; exit 1; }; \
		awk -F'\t' -v level=$$level 'NR > 1 && $$1 ~ /^spare_/ { count++; internal += $$3; switching += $$4; leakage += $$5; total += $$6 } \
		END { if (!count) { print "FAIL no spare cell in the power by instance of " level; exit 1 } \
		printf "spare cells of %s at TT in functional mode on the workload (sign-off): %d cells, %.3f uW (internal %.3f, switching %.3f, leakage %.3f)\n", \
		level, count, 1e6 * total, 1e6 * internal, 1e6 * switching, 1e6 * leakage }' $$tsv > $(SPARE_POWER)/spares_$${level}_func.txt \
		|| { cat $(SPARE_POWER)/spares_$${level}_func.txt; exit 1; }; cat $(SPARE_POWER)/spares_$${level}_func.txt | tee -a $(SPARE_POWER_OUT); done
