# release 1.5: the frozen sources copied and patched, and the bench on the copy

METAL_SRC := build/metal/src
METAL_BENCH := build/metal/bench
METAL_MUTANT_BUILD := build/metal/mutants
METAL_FOLDERS := rtl model tb
METAL_RTL_PATCHES := eco/rtl_unopened_operand.patch
METAL_BENCH_PATCHES := eco/model_unopened_operand.patch eco/tb_unopened_operand.patch

# Each case also runs by name; sign-off takes twelve runs at most, so its design file
# replaces first_while_open with error_causes, which runs it and then every case.
METAL_CASES := test=unopened_after_reset test=unopened_after_last test=unopened_while_merging \
	test=unopened_while_held test=unopened_after_drain test=last_unopened
METAL_RELEASE_RUN := test=first_while_open
METAL_RUN := test=error_causes

metal_bench = $(MAKE) --no-print-directory bench SIM_BUILD=$(1) RTL_FILES="$(patsubst rtl/%,$(2)/rtl/%,$(RTL_FILES))" \
	MODEL_FILES="$(patsubst model/%,$(2)/model/%,$(MODEL_FILES))" \
	BENCH_FILES="$(patsubst tb/%,$(2)/tb/%,$(BENCH_FILES))" BENCH_RUNS="$(3)"
metal_frozen_files := $(shell find $(METAL_FOLDERS) -type f)

.PHONY: metal-sources metal-bench metal-bench-frozen metal-mutants

# Every patch must apply without fuzz or questions, so that a change to the frozen sources stops here.
metal_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(METAL_FOLDERS) $(1)/ && \
	for patch in $(2); do patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(1) < $$patch || exit 1; done

$(METAL_SRC)/design.json: design.json scripts/metal_design.py $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES) \
		$(metal_frozen_files)
	@$(call metal_copy,$(METAL_SRC),$(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES))
	@python3 scripts/metal_design.py design.json $@ $(METAL_SRC) "+$(METAL_RELEASE_RUN)" "+$(METAL_RUN)"
	@echo "patched sources in $(METAL_SRC): $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES)"

metal-sources: $(METAL_SRC)/design.json

# every release run, each case and sign-off's run, as make bench runs them
metal-bench: $(METAL_SRC)/design.json
	@$(call metal_bench,$(METAL_BENCH),$(METAL_SRC),$(BENCH_RUNS) $(METAL_CASES) $(METAL_RUN))

# the cases on the frozen RTL with the patched bench: every one must fail at st_error
METAL_FROZEN := $(METAL_BENCH)/frozen

metal-bench-frozen: $(METAL_BENCH_PATCHES) $(metal_frozen_files)
	@rm -rf $(METAL_FROZEN)
	@$(call metal_copy,$(METAL_FROZEN)/src,$(METAL_BENCH_PATCHES))
	@if $(call metal_bench,$(METAL_FROZEN),$(METAL_FROZEN)/src,$(METAL_CASES)) > $(METAL_FROZEN)/bench.log 2>&1; then \
	  cat $(METAL_FROZEN)/bench.log; echo "every case passed on the frozen RTL"; exit 1; \
	fi
	@grep -E '^test=' $(METAL_FROZEN)/bench.log || { tail -20 $(METAL_FROZEN)/bench.log; exit 1; }
	@status=0; for run in $(METAL_CASES); do \
	  failure=$$(grep -m1 'BENCH FAIL' $(METAL_FROZEN)/$$run.log); \
	  if echo "$$failure" | grep -qE 'BENCH FAIL .*: st_error'; then \
	    echo "$$run failed on the frozen RTL at st_error, as it must"; \
	  else echo "$$run did not fail on the frozen RTL at st_error"; status=1; fi; \
	  echo "  $${failure:-no failure}"; \
	done; exit $$status

# hand-written mutants of the new st_error term: each patched copy must fail a bench run
METAL_MUTANTS := $(sort $(wildcard tests/metal/*.patch))

metal-mutants: $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES) $(METAL_MUTANTS) $(metal_frozen_files)
	@test -n "$(METAL_MUTANTS)" || { echo "no mutant patches in tests/metal"; exit 1; }
	@status=0; for mutant in $(METAL_MUTANTS); do \
	  name=$$(basename $$mutant .patch); build=$(METAL_MUTANT_BUILD)/$$name; rm -rf $$build; \
	  ($(call metal_copy,$$build/src,$(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES) $$mutant)) \
	    || { echo "MISS $$name: the patch does not apply"; status=1; continue; }; \
	  if $(call metal_bench,$$build,$$build/src,$(BENCH_RUNS) $(METAL_CASES)) > $$build/bench.log 2>&1; then \
	    echo "MISS $$name: every bench run passed"; status=1; \
	  elif ! grep -qE '^test=' $$build/bench.log; then \
	    echo "MISS $$name: the bench did not run"; tail -5 $$build/bench.log; status=1; \
	  else \
	    echo "caught $$name: $$(grep -cE '^test=[^ ]+ +FAIL' $$build/bench.log) runs failed"; \
	    grep -h 'BENCH FAIL' $$build/test=*.log | head -1 | sed 's/^/  /'; \
	  fi; \
	done; exit $$status
