# release 1.1: the frozen sources copied and patched, and the bench on the copy

ECO_SRC := build/eco/src
ECO_BENCH := build/eco/bench
ECO_FOLDERS := rtl model tb
ECO_RTL_PATCHES := eco/rtl_first_while_open.patch
ECO_BENCH_PATCHES := eco/tb_first_while_open.patch
ECO_TESTS := test=first_while_open

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_MODEL_FILES = $(patsubst model/%,$(ECO_SRC)/model/%,$(MODEL_FILES))
ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
eco_frozen_files := $(shell find $(ECO_FOLDERS) -type f)

.PHONY: eco-sources eco-bench eco-bench-unpatched eco-mutants

# Every patch must apply without fuzz or questions, so that a change to the frozen sources stops here.
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_FOLDERS) $(1)/ && \
	for patch in $(2); do patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(1) < $$patch || exit 1; done

$(ECO_SRC)/design.json: design.json scripts/eco_design.py $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) $(eco_frozen_files)
	@$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES))
	@python3 scripts/eco_design.py design.json $@ $(ECO_SRC) $(foreach test,$(ECO_TESTS),+$(test))
	@echo "patched sources in $(ECO_SRC): $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)"

eco-sources: $(ECO_SRC)/design.json

# every release run and the new ones, as make bench runs them
eco-bench: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory bench SIM_BUILD=$(ECO_BENCH) RTL_FILES="$(ECO_RTL_FILES)" \
	  MODEL_FILES="$(ECO_MODEL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_TESTS)"

# the new tests on the frozen RTL with the patched bench: they must fail on st_error
ECO_UNPATCHED := $(ECO_BENCH)/unpatched

eco-bench-unpatched: $(ECO_BENCH_PATCHES) $(eco_frozen_files)
	@$(call eco_copy,$(ECO_UNPATCHED)/src,$(ECO_BENCH_PATCHES))
	@if $(MAKE) --no-print-directory bench SIM_BUILD=$(ECO_UNPATCHED) \
	    RTL_FILES="$(patsubst rtl/%,$(ECO_UNPATCHED)/src/rtl/%,$(RTL_FILES))" \
	    MODEL_FILES="$(patsubst model/%,$(ECO_UNPATCHED)/src/model/%,$(MODEL_FILES))" \
	    BENCH_FILES="$(patsubst tb/%,$(ECO_UNPATCHED)/src/tb/%,$(BENCH_FILES))" BENCH_RUNS="$(ECO_TESTS)"; then \
	  echo "the new tests passed on the frozen RTL"; false; \
	elif grep -q 'BENCH FAIL.*st_error' $(ECO_UNPATCHED)/*.log; then \
	  echo "the new tests failed on the frozen RTL at st_error, as they must"; \
	else echo "the new tests failed on the frozen RTL, but not at st_error"; false; fi

# hand-written mutants of the new st_error term: each patched copy must fail a bench run
ECO_MUTANTS := $(sort $(wildcard tests/eco/*.patch))
ECO_MUTANT_BUILD := $(ECO_BENCH)/mutants

eco-mutants: $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) $(ECO_MUTANTS) $(eco_frozen_files)
	@test -n "$(ECO_MUTANTS)" || { echo "no mutant patches in tests/eco"; exit 1; }
	@status=0; for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); build=$(ECO_MUTANT_BUILD)/$$name; \
	  ($(call eco_copy,$$build/src,$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) $$mutant)) || { status=1; continue; }; \
	  if $(MAKE) --no-print-directory bench SIM_BUILD=$$build \
	      RTL_FILES="$(patsubst rtl/%,$$build/src/rtl/%,$(RTL_FILES))" \
	      MODEL_FILES="$(patsubst model/%,$$build/src/model/%,$(MODEL_FILES))" \
	      BENCH_FILES="$(patsubst tb/%,$$build/src/tb/%,$(BENCH_FILES))" BENCH_RUNS="$(BENCH_RUNS) $(ECO_TESTS)" \
	      > $$build/bench.log 2>&1; then \
	    echo "MISS $$name: every bench run passed"; status=1; \
	  else \
	    echo "caught $$name: $$(grep -cE '^test=[^ ]+ +FAIL' $$build/bench.log) runs failed"; \
	    grep -h 'BENCH FAIL' $$build/test=*.log | head -1 | sed 's/^/  /'; \
	  fi; \
	done; exit $$status
