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
  test=packets,seed=2
BENCH_PERIOD_NS ?= 1.111

comma := ,
run_plusargs = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_PERIOD_NS)
case_plusargs = n=0; args=; for file in $(CASE_FILES); do args="$$args +case$$n=$$file"; n=$$((n + 1)); done

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS)
POPPY_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

.PHONY: model-cases model-cases-poppy bench bench-poppy bench-build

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

model-cases-poppy:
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

bench-poppy:
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  poppy sim $(POPPY_FLAGS) --top mxu_tb -v $(ICG_MODEL) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) >$(SIM_BUILD)/poppy.$$run.log 2>&1; code=$$?; \
	  last=$$(grep -v '^$$' $(SIM_BUILD)/poppy.$$run.log | tail -1); \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $(SIM_BUILD)/poppy.$$run.log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/poppy.$$run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %s  %s\n' "$$run" $$verdict "$$(grep -h FIGURE $(SIM_BUILD)/poppy.$$run.log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || grep -m1 -E 'BENCH FAIL|rror' $(SIM_BUILD)/poppy.$$run.log; \
	done; exit $$status
