# hand-written mutants of the st_error restart term, which sign-off's draw has not picked
# Each patched copy of the sources must fail a bench run.
MUTANTS := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_BUILD := build/mutants
MUTANT_FOLDERS := rtl model tb

.PHONY: st-error-mutants
st-error-mutants: $(MUTANTS)
	@test -n "$(MUTANTS)" || { echo "no mutant patches in tests/mutants"; exit 1; }
	@status=0; for mutant in $(MUTANTS); do \
	  name=$$(basename $$mutant .patch); build=$(MUTANT_BUILD)/$$name; \
	  rm -rf $$build && mkdir -p $$build/src && cp -r $(MUTANT_FOLDERS) $$build/src/ || { status=1; continue; }; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $$build/src < $$mutant || { echo "MISS $$name: the patch does not apply"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory bench SIM_BUILD=$$build \
	      RTL_FILES="$(patsubst rtl/%,$$build/src/rtl/%,$(RTL_FILES))" \
	      MODEL_FILES="$(patsubst model/%,$$build/src/model/%,$(MODEL_FILES))" \
	      BENCH_FILES="$(patsubst tb/%,$$build/src/tb/%,$(BENCH_FILES))" > $$build/bench.log 2>&1; then \
	    echo "MISS $$name: every bench run passed"; status=1; \
	  else \
	    echo "caught $$name: $$(grep -cE '^test=[^ ]+ +FAIL' $$build/bench.log) runs failed"; \
	    grep -h 'BENCH FAIL' $$build/test=*.log | head -1 | sed 's/^/  /'; \
	  fi; \
	done; exit $$status

# hand-written mutants that survive sign-off's draw in one instance, made in the module itself
# Each patched copy must fail a unit bench.
UNIT_MUTANTS := $(sort $(wildcard tests/mutants/units/*.patch))

.PHONY: unit-mutants
unit-mutants: $(UNIT_MUTANTS)
	@test -n "$(UNIT_MUTANTS)" || { echo "no mutant patches in tests/mutants/units"; exit 1; }
	@status=0; for mutant in $(UNIT_MUTANTS); do \
	  name=$$(basename $$mutant .patch); build=$(MUTANT_BUILD)/units/$$name; \
	  rm -rf $$build && mkdir -p $$build/src && cp -r rtl $$build/src/ || { status=1; continue; }; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $$build/src < $$mutant || { echo "MISS $$name: the patch does not apply"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory units VERIFY_BUILD=$$build UNIT_VECTORS=$$build/vectors \
	      RTL_FILES="$(patsubst rtl/%,$$build/src/rtl/%,$(RTL_FILES))" > $$build/units.log 2>&1; then \
	    echo "MISS $$name: every unit bench passed"; status=1; \
	  elif ! grep -qE '^mxu_[a-z_]+_tb (PASS|FAIL)' $$build/units.log; then \
	    echo "MISS $$name: the unit benches did not run"; tail -5 $$build/units.log; status=1; \
	  else \
	    echo "caught $$name: $$(grep -cE '^mxu_[a-z_]+_tb FAIL' $$build/units.log) unit benches failed"; \
	    grep -hm1 'MISMATCH' $$build/units.log | sed 's/^/  /'; \
	  fi; \
	done; exit $$status
