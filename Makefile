# Wantage-FEC build: models, unit benches, synthesis, layout, checks and sign-off

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include flow/top.mk
include flow/handoff.mk
include tests/checks/checks.mk

SIGNOFF ?= signoff
CI_OUT  := $(BUILD_DIR)/ci

.PHONY: all ci model unit early-% function-% clean

all: ci

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Unit benches of the partitions' own units
UNIT_BENCHES := solver slice ctrl regs status release top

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
ci: function-wfec function-wfec_slice function-wfec_ctrl unit-regs check-unit-regs-case \
    unit-status check-unit-status-case \
    layout-ci equiv-wfec_slice \
    early-wfec_slice early-wfec_ctrl early-wfec \
    check-reset-xstate-rtl check-reset-xstate-case check-scan-shift-case check-figures-case \
    check-power-breakdown-case

# Every level to GDS and its views, the hand-off files, the whole sign-off of
# each level (partitions first, since the top's run reads theirs), and the
# project's own checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
LAYOUTS := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.gds $(call view_lef,$(p))) layout-wfec $(SPARE_PICTURES)

OWN_CHECKS := $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-case check-spares-case check-backend \
  check-channels check-channels-case flat-timing flat-timing-case idle-power \
  check-figures check-figures-case check-reset-xstate check-scan-shift check-scan-shift-top-cases \
  check-bench-case

.PHONY: layouts signoff own-checks

layouts: $(LAYOUTS)

SIGNOFF_LEVELS := wfec_slice wfec_ctrl wfec

signoff: layouts handoff
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff-$$level.log 2>&1 || status=1; \
	  tail -1 $(BUILD_DIR)/signoff-$$level.log; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Register file bench of COUNTER_CLEAR, and once on a register file without
# the clear, where it must fail with mismatches and not in its build
.PHONY: unit-regs check-unit-regs-case

unit-regs:
	@sh tests/unit/regs/run.sh

REGS_CASE := $(BUILD_DIR)/unit/regs_case

check-unit-regs-case:
	@echo "register bench with tests/cases/counter_clear_removed.patch, which must fail:"
	@rm -rf $(REGS_CASE) && mkdir -p $(REGS_CASE)
	@cp -r rtl $(REGS_CASE)/rtl
	@cd $(REGS_CASE) && patch -p1 --fuzz=0 --quiet < $(CURDIR)/tests/cases/counter_clear_removed.patch
	@status=0; BUILD_DIR=$(REGS_CASE)/bench sh tests/unit/regs/run.sh $(REGS_CASE)/rtl \
	  > $(REGS_CASE).log 2>&1 || status=$$?; \
	  tail -5 $(REGS_CASE).log; \
	  test $$status -ne 0 && grep -q '^MISMATCH cycle' $(REGS_CASE).log

# STATUS bench of the register file, and once on a register file without the
# CRC error flag and the layout revision, where it must fail with mismatches
.PHONY: unit-status check-unit-status-case

unit-status:
	@sh tests/unit/status/run.sh

STATUS_CASE := $(BUILD_DIR)/unit/status_case

check-unit-status-case:
	@echo "status bench with tests/cases/crc_flag_reverted.patch, which must fail:"
	@rm -rf $(STATUS_CASE) && mkdir -p $(STATUS_CASE)
	@cp -r rtl $(STATUS_CASE)/rtl
	@cd $(STATUS_CASE) && patch -p1 --fuzz=0 --quiet < $(CURDIR)/tests/cases/crc_flag_reverted.patch
	@status=0; BUILD_DIR=$(STATUS_CASE)/bench sh tests/unit/status/run.sh $(STATUS_CASE)/rtl \
	  > $(STATUS_CASE).log 2>&1 || status=$$?; \
	  grep -m 1 '^MISMATCH cycle' $(STATUS_CASE).log; \
	  tail -2 $(STATUS_CASE).log; \
	  test $$status -ne 0 && grep -q '^MISMATCH cycle' $(STATUS_CASE).log

clean:
	rm -rf $(BUILD_DIR)/*
