# simulator commands for the model cases and the testbench

SIM_BUILD ?= build/bench
SIM_THREADS ?= 4

# the clock gate is a kit cell, so its model is read from the platform at run time
ICG_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES ?= rtl/mxu_pkg.sv $(sort $(filter-out rtl/mxu_pkg.sv,$(wildcard rtl/*.sv)))
MODEL_FILES := model/mxu_model_pkg.sv
BENCH_FILES := tb/mxu_stimulus_pkg.sv tb/mxu_tb.sv
CASE_FILES := $(sort $(wildcard tests/cases/*.txt))
MODEL_RANDOM_SEEDS := 1 2 3
MODEL_RANDOM_COUNT := 5000

BENCH_RUNS := \
  test=workload \
  test=random,seed=1 \
  test=random,seed=2 \
  test=random,seed=3 \
  test=short,seed=1 \
  test=short,seed=2 \
  test=reset,seed=1 \
  test=reset,seed=2 \
  test=special,seed=1 \
  test=packets,seed=1 \
  test=packets,seed=2 \
  test=first_while_open \
  test=unopened_after_reset \
  test=unopened_after_last \
  test=unopened_while_merging \
  test=unopened_while_held \
  test=unopened_after_drain \
  test=last_unopened \
  test=error_causes
BENCH_PERIOD_NS ?= 1.0

comma := ,
run_plusargs = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_PERIOD_NS)
case_plusargs = n=0; args=; for file in $(CASE_FILES); do args="$$args +case$$n=$$file"; n=$$((n + 1)); done

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS)
POPPY_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

.PHONY: model-cases model-cases-crosscheck bench bench-crosscheck bench-build

# model: hand-worked cases, then random cases against exact arithmetic
$(SIM_BUILD)/cases/Vmodel_cases_tb: rtl/mxu_pkg.sv $(MODEL_FILES) tests/model_cases_tb.sv
	mkdir -p $(SIM_BUILD)/cases
	verilator $(VERILATOR_FLAGS) --top-module model_cases_tb --Mdir $(SIM_BUILD)/cases $^ >$(SIM_BUILD)/cases.build.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/cases.build.log; false)

model-cases: $(SIM_BUILD)/cases/Vmodel_cases_tb
	$(case_plusargs); $< $$args
	python3 tests/check_model.py $(CASE_FILES)
	for seed in $(MODEL_RANDOM_SEEDS); do \
	  $< +random=$(MODEL_RANDOM_COUNT) +seed=$$seed | python3 tests/check_model.py || exit 1; \
	done

model-cases-crosscheck:
	$(case_plusargs); poppy sim $(POPPY_FLAGS) --top model_cases_tb rtl/mxu_pkg.sv $(MODEL_FILES) tests/model_cases_tb.sv $$args

# testbench: one build, then every run with the period added last
$(SIM_BUILD)/verilator/Vmxu_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top-module mxu_tb --Mdir $(SIM_BUILD)/verilator \
	  $(RTL_FILES) $(ICG_MODEL) $(MODEL_FILES) $(BENCH_FILES) >$(SIM_BUILD)/verilator.build.log 2>&1 \
	  || (grep -E '%Error' $(SIM_BUILD)/verilator.build.log | head -20; false)

bench-build: $(SIM_BUILD)/verilator/Vmxu_tb

bench: $(SIM_BUILD)/verilator/Vmxu_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) >$(SIM_BUILD)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$run.log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $(SIM_BUILD)/$$run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h FIGURE $(SIM_BUILD)/$$run.log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || grep -m1 'BENCH FAIL' $(SIM_BUILD)/$$run.log; \
	done; exit $$status

bench-crosscheck:
	@mkdir -p $(SIM_BUILD)
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  poppy sim $(POPPY_FLAGS) --top mxu_tb -v $(ICG_MODEL) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) >$(SIM_BUILD)/poppy.$$run.log 2>&1; code=$$?; \
	  last=$$(grep -v '^$$' $(SIM_BUILD)/poppy.$$run.log | tail -1); \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $(SIM_BUILD)/poppy.$$run.log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/poppy.$$run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %s  %s\n' "$$run" $$verdict "$$(grep -h FIGURE $(SIM_BUILD)/poppy.$$run.log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || grep -m1 -E 'BENCH FAIL|rror' $(SIM_BUILD)/poppy.$$run.log; \
	done; exit $$status

# four-state reset check, the other lane count, lane unit benches
VERIFY_BUILD ?= build/verify
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv

.PHONY: reset-x reset-x-netlist reset-x-final reset-x-broken variant-2 units

# a run passes with exit status 0 and its pass line, else its first failures are shown
reset_x_run = poppy sim $(POPPY_FLAGS) --top reset_x_tb $(1) $(RESET_X_BENCH) >$(2) 2>&1; status=$$?; \
	if [ $$status = 0 ] && grep -q '^RESET-X PASS' $(2); then grep '^RESET-X' $(2) | tail -1; \
	else grep -m6 -E 'RESET-X FAIL|rror' $(2) || tail -6 $(2); false; fi

reset-x: $(RTL_FILES) $(RESET_X_BENCH)
	@mkdir -p $(VERIFY_BUILD)/reset_x
	@$(call reset_x_run,-v $(ICG_MODEL) $(RTL_FILES),$(VERIFY_BUILD)/reset_x/rtl.log)

# The kit's cell models are RVT only, while the netlists hold LVT and SLVT cells. Each model
# file is copied with the cell suffix renamed for the other two thresholds, since the three
# variants of a cell share their function.
KIT_RVT_MODELS := $(sort $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))

$(VERIFY_BUILD)/cells/models.f: $(KIT_RVT_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -n "$^" || { echo "no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@for model in $^; do \
	  echo "-v $$model" >> $@.part; \
	  for threshold in L SL; do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${threshold}VT_/"); \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model > $$copy; \
	    echo "-v $$copy" >> $@.part; \
	  done; \
	done
	@mv $@.part $@

# The netlists are taken as the synthesis targets left them, because a rebuild of the top's
# netlist would run the tile's placement first. The top's netlist holds the tile as a black box,
# so the tile's netlist is read beside it.
RESET_X_NETLISTS := build/top/synth/mxu.v build/tile/synth/mxu_tile.v

reset-x-netlist: $(VERIFY_BUILD)/cells/models.f $(RESET_X_BENCH)
	@for netlist in $(RESET_X_NETLISTS); do \
	  test -f $$netlist || { echo "$$netlist is missing: make synth-tile synth-top"; exit 1; }; \
	  newer=$$(find $(RTL_FILES) -newer $$netlist | tr '\n' ' '); \
	  [ -z "$$newer" ] || echo "note: $$netlist is older than $$newer"; \
	done
	@mkdir -p $(VERIFY_BUILD)/reset_x
	@$(call reset_x_run,-nospecify -f $(VERIFY_BUILD)/cells/models.f rtl/mxu_pkg.sv $(RESET_X_NETLISTS),$(VERIFY_BUILD)/reset_x/netlist.log)

# the same check on the routed netlists, with their clock trees, hold buffers and scan chains
RESET_X_FINAL_NETLISTS ?= build/top/final/mxu.v build/tile/final/mxu_tile.v

reset-x-final: $(VERIFY_BUILD)/cells/models.f $(RESET_X_BENCH)
	@for netlist in $(RESET_X_FINAL_NETLISTS); do \
	  test -f $$netlist || { echo "$$netlist is missing: make tile-final top-final"; exit 1; }; \
	done
	@mkdir -p $(VERIFY_BUILD)/reset_x
	@$(call reset_x_run,-nospecify -f $(VERIFY_BUILD)/cells/models.f rtl/mxu_pkg.sv $(RESET_X_FINAL_NETLISTS),$(VERIFY_BUILD)/reset_x/final.log)

# the check itself, on a copy whose port mode gate is not opened by reset: it must fail
RESET_X_BROKEN := $(VERIFY_BUILD)/reset_x/broken

reset-x-broken: $(RTL_FILES) $(RESET_X_BENCH)
	@rm -rf $(RESET_X_BROKEN) && mkdir -p $(RESET_X_BROKEN)
	@cp -r rtl $(RESET_X_BROKEN)/rtl
	@sed -i 's/(accept_mode | ~rst_n)/(accept_mode)/' $(RESET_X_BROKEN)/rtl/mxu_strip.sv
	@! cmp -s rtl/mxu_strip.sv $(RESET_X_BROKEN)/rtl/mxu_strip.sv || { echo "the broken copy is unchanged"; exit 1; }
	@if ($(call reset_x_run,-v $(ICG_MODEL) $(patsubst rtl/%,$(RESET_X_BROKEN)/rtl/%,$(RTL_FILES)),$(RESET_X_BROKEN)/run.log)); then \
	  echo "the reset check passed on the broken copy"; false; \
	else echo "the reset check failed on the broken copy, as it must"; fi

# LANES_PER_TILE = 2 on a copy of the RTL: every bench run, then a synthesis of the tile
# The goal is 92% of the peak of 16 x 2 products a cycle.
VARIANT_BUILD := $(VERIFY_BUILD)/variant2
VARIANT_RTL_FILES := $(patsubst rtl/%,$(VARIANT_BUILD)/rtl/%,$(RTL_FILES))
VARIANT_THROUGHPUT_GOAL := 29.44

# synthesis of the copy reads RTL_FILES and NUM_CORES
variant-2: RTL_FILES = $(VARIANT_RTL_FILES)
variant-2: NUM_CORES = $(SIM_THREADS)

variant-2:
	@tclsh tests/variant/set_lanes.tcl rtl $(VARIANT_BUILD)/rtl 2
	@status=0; \
	$(MAKE) --no-print-directory bench SIM_BUILD=$(VARIANT_BUILD)/bench RTL_FILES="$(VARIANT_RTL_FILES)" || status=1; \
	rate=$$(grep -h '^FIGURE products_per_cycle' $(VARIANT_BUILD)/bench/test=workload.log | awk '{print $$3}'); \
	if [ -n "$$rate" ] && awk "BEGIN { exit !($$rate >= $(VARIANT_THROUGHPUT_GOAL)) }"; then \
	  echo "products_per_cycle $$rate, goal $(VARIANT_THROUGHPUT_GOAL): met"; \
	else echo "products_per_cycle '$$rate', goal $(VARIANT_THROUGHPUT_GOAL): missed"; status=1; fi; \
	mkdir -p $(VARIANT_BUILD)/synth; \
	if ($(call synth_run,mxu_tile,$(VARIANT_BUILD)/synth,constraints/mxu_tile_flow.sdc,,)); then \
	  grep FLOW-040 $(VARIANT_BUILD)/synth/synth.log; cat $(VARIANT_BUILD)/synth/results.txt; \
	else status=1; fi; \
	exit $$status

# lane unit benches on vectors from exact arithmetic
UNIT_VECTORS := build/unit
UNIT_BENCHES := mxu_acc_adder_tb mxu_rne_adder_tb mxu_lane_tb
UNIT_PLUSARGS := +vectors=$(UNIT_VECTORS)/adder.hex +rne=$(UNIT_VECTORS)/rne.hex \
	+stimulus=$(UNIT_VECTORS)/lane_stimulus.hex +expected=$(UNIT_VECTORS)/lane_expected.hex

units: $(RTL_FILES) $(addprefix tests/unit/,$(addsuffix .sv,$(UNIT_BENCHES))) tests/unit/lane_vectors.py
	@mkdir -p $(VERIFY_BUILD)/unit
	@python3 tests/unit/lane_vectors.py $(UNIT_VECTORS) > $(VERIFY_BUILD)/unit/vectors.log 2>&1 \
	  || { tail -20 $(VERIFY_BUILD)/unit/vectors.log; exit 1; }
	@tail -1 $(VERIFY_BUILD)/unit/vectors.log
	@status=0; for bench in $(UNIT_BENCHES); do \
	  log=$(VERIFY_BUILD)/unit/$$bench.log; \
	  if ! verilator $(VERILATOR_FLAGS) --top-module $$bench --Mdir $(VERIFY_BUILD)/unit/$$bench \
	      $(RTL_FILES) tests/unit/$$bench.sv -v $(ICG_MODEL) > $(VERIFY_BUILD)/unit/$$bench.build.log 2>&1; then \
	    echo "$$bench FAIL: build"; grep -m10 '%Error' $(VERIFY_BUILD)/unit/$$bench.build.log; status=1; continue; \
	  fi; \
	  $(VERIFY_BUILD)/unit/$$bench/V$$bench $(UNIT_PLUSARGS) > $$log 2>&1; code=$$?; \
	  if [ $$code = 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $$log && ! grep -qE '%Error|MISMATCH' $$log; then \
	    echo "$$bench PASS: $$(grep -E '^[0-9]+ passed' $$log)"; \
	  else echo "$$bench FAIL: exit $$code"; grep -m10 -E 'MISMATCH|%Error|passed|never|rror' $$log; status=1; fi; \
	done; exit $$status
