# Wantage-FEC build: models, unit benches, synthesis, layout, checks and sign-off

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include flow/top.mk
include tests/checks/checks.mk

SIGNOFF ?= signoff
CI_OUT  := $(BUILD_DIR)/ci

.PHONY: all ci model unit early-% function-% clean

all: ci

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Unit benches of the partitions' own units
UNIT_BENCHES := solver slice ctrl release top

unit:
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit: $$bench"; \
	  sh tests/unit/$$bench/run.sh || exit 1; \
	done

# Bench, coverage and mutants of one level, from the sources alone
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-$*

# Constraints and taps of one level before routing
early-wfec_slice: $(BUILD_DIR)/wfec_slice/placed.def
	$(SIGNOFF) run signoff/wfec_slice.toml --early $< --out $(CI_OUT)/early-wfec_slice

early-wfec_ctrl: $(BUILD_DIR)/wfec_ctrl/synth.v
	$(SIGNOFF) run signoff/wfec_ctrl.toml --early $< --out $(CI_OUT)/early-wfec_ctrl

early-wfec: $(BUILD_DIR)/wfec/synth.v
	$(SIGNOFF) run signoff/wfec.toml --early $< --out $(CI_OUT)/early-wfec

# What CI runs
ci: function-wfec function-wfec_slice function-wfec_ctrl \
    layout-ci equiv-wfec_slice \
    early-wfec_slice early-wfec_ctrl early-wfec \
    check-reset-xstate-rtl check-reset-xstate-case check-scan-shift-case

clean:
	rm -rf $(BUILD_DIR)/*
