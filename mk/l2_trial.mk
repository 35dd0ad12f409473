L2_TRIAL_LEF ?= build/top/views/mxu.lef
L2_TRIAL ?= build/l2_trial
L2_TRIAL_THREADS ?= 4
L2_TRIAL_SECONDS ?= 600

.PHONY: l2-trial l2-trial-tests

# a net on every held M7 track across the block's abstract, routed by the router on the abstract alone
l2_trial_run = mkdir -p $(2) && rm -f $(2)/l2_trial.log $(2)/l2_trial.def $(2)/route.guide $(2)/drc.rpt && \
	L2_LEFS="$(KIT_LEFS)" L2_BLOCK_LEF=$(1) L2_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl L2_OUT=$(2) \
	timeout $(L2_TRIAL_SECONDS) $(LAYOUT_TOOL) -exit -no_splash -threads $(L2_TRIAL_THREADS) scripts/l2_trial.tcl > $(2)/l2_trial.log 2>&1

# The trial takes the abstract as it stands, so that it never starts the flow; a missing file fails.
l2-trial:
	@$(call l2_trial_run,$(L2_TRIAL_LEF),$(L2_TRIAL)); status=$$?; \
		grep -E '^(PASS|FAIL|l2_trial)' $(L2_TRIAL)/l2_trial.log || echo "FAIL no verdict in $(L2_TRIAL)/l2_trial.log"; \
		exit $$status

# a spoilt copy of the abstract: one M7 stripe moved onto a held track
# The router clears the blocked track by shifting nets onto the track that the stripe left, by way
# of M6 in the margins, with no DRC violation, so the trial must fail on the track rule.
L2_TRIAL_BAD := $(L2_TRIAL)/bad
l2_trial_failure := nets keep to their own held track on M7

l2-trial-tests:
	@mkdir -p $(L2_TRIAL_BAD)
	@tclsh tests/views/bad_l2_abstract.tcl $(L2_TRIAL_LEF) $(L2_TRIAL_BAD)/mxu.lef
	@$(call l2_trial_run,$(L2_TRIAL_BAD)/mxu.lef,$(L2_TRIAL_BAD)); status=$$?; \
		grep -E '^FAIL' $(L2_TRIAL_BAD)/l2_trial.log | sed 's/^/  /'; \
		if [ $$status -ne 0 ] && grep -q '^FAIL.*$(l2_trial_failure)' $(L2_TRIAL_BAD)/l2_trial.log; then \
		echo "caught the M7 obstruction on a held track"; \
		else echo "MISS: no failure '$(l2_trial_failure)' with an M7 obstruction on a held track"; exit 1; fi
