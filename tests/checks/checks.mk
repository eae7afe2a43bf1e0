# Four-state reset simulation and scan shift simulation, each also run once on
# a bad input, which must fail

ifndef SIM
include tools/tools.mk
endif
include tools/sim.mk

ifndef PNR_RUN
include flow/flow.mk
endif

CHECKS_DIR := $(BUILD_DIR)/checks

# Cell models from the typical Liberty of every flavour, taps and fill from the LEF
CELL_MODELS := $(CHECKS_DIR)/cell_models.v

$(CELL_MODELS): tests/checks/reset_xstate/cell_models.py $(TT_LIBS) $(SC_LEFS)
	@mkdir -p $(@D)
	@python3 $< $@ $(TT_LIBS) --lef $(SC_LEFS)

check_env = BUILD_DIR=$(BUILD_DIR) CELL_MODELS=$(CELL_MODELS) SIM_RUN="$(SIM_RUN)"

.PHONY: check-reset-xstate check-reset-xstate-rtl check-reset-xstate-netlist \
  check-reset-xstate-layout check-reset-xstate-case check-scan-shift \
  $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-case

# Reset from unknown and random starts, on the RTL, on the synthesized
# netlists of all three levels together and on their final netlists, where
# the scan chains drive scan_out
check-reset-xstate: check-reset-xstate-rtl check-reset-xstate-netlist check-reset-xstate-layout \
  check-reset-xstate-case

check-reset-xstate-rtl: $(CELL_MODELS)
	@$(check_env) sh tests/checks/reset_xstate/run.sh rtl

check-reset-xstate-netlist: $(CELL_MODELS) $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/synth.v)
	@$(check_env) sh tests/checks/reset_xstate/run.sh netlist

check-reset-xstate-layout: $(CELL_MODELS) $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.v)
	@$(check_env) sh tests/checks/reset_xstate/run.sh layout

# The bad case must fail in the bench, not before it
RESET_CASE := tests/cases/reset_gates_closed.sed

check-reset-xstate-case: $(CELL_MODELS)
	@echo "reset check with $(RESET_CASE), which must fail:"
	@status=0; $(check_env) sh tests/checks/reset_xstate/run.sh rtl wfec_reset.v $(RESET_CASE) \
	  > $(CHECKS_DIR)/reset_xstate_case.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/reset_xstate_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL .*reset_xstate: FAILED' $(CHECKS_DIR)/reset_xstate_case.log

# The stitched netlist of a level: the final one, or with SCAN_STAGE=place one
# written from the placed database before the back end has run
SCAN_STAGE ?= final
scan_netlist = $(BUILD_DIR)/$(1)/$(if $(filter place,$(SCAN_STAGE)),scan_netlist.v,final.v)
scan_netlists = $(call scan_netlist,$(1)) \
  $(if $(filter wfec,$(1)),$(foreach partition,$(PARTITIONS),$(call scan_netlist,$(partition))))

$(BUILD_DIR)/%/scan_netlist.v: $(BUILD_DIR)/%/place.odb tests/checks/scan_shift/write_netlist.tcl
	@DB=$< NETLIST=$@ $(PNR_RUN) tests/checks/scan_shift/write_netlist.tcl > $(@D)/scan_netlist.log 2>&1 \
	  || { tail -20 $(@D)/scan_netlist.log; exit 1; }

check-scan-shift: $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-case

define scan_shift_check
check-scan-shift-$(1): $(CELL_MODELS) $(call scan_netlists,$(1))
	@$(check_env) sh tests/checks/scan_shift/run.sh $(1) $(call scan_netlists,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_check,$(level))))

# Chains 1 to 3 of the bad case must fail in the bench, chain 3 in its capture
# cycles, and chain 0 must pass
SCAN_CASE := tests/cases/scan_shift_bad.v

check-scan-shift-case: $(CELL_MODELS)
	@echo "scan shift check of $(SCAN_CASE), which must fail:"
	@status=0; $(check_env) SCAN_BUILD=$(CHECKS_DIR)/scan_shift/case \
	  sh tests/checks/scan_shift/run.sh wfec_slice $(SCAN_CASE) \
	  > $(CHECKS_DIR)/scan_shift_case.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/scan_shift_case.log; \
	  test $$status -ne 0 && grep -q '^ok    chain 0:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 1:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 2:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 3: scan_out was not 0' $(CHECKS_DIR)/scan_shift_case.log

# The top-level bench on a design with one fault, which it must catch: an
# early register acknowledge and a late first recovery
.PHONY: check-bench-case

check-bench-case:
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_regs.v \
	  tests/cases/register_answer_kept.sed registers "reg_ack rose 1 reg_clk cycles after"
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_ctrl_recover.v \
	  tests/cases/recovery_late.sed recovery "left 90 cycles after the last packet arrived, limit 89"

# Power over the idle run's quiet window at each level, and the targets that
# sign-off computes figures for but does not judge, once on a bad input too
SIGNOFF  ?= signoff
IDLE_DIR := $(BUILD_DIR)/idle_power

.PHONY: idle-power check-figures check-figures-case

idle-power:
	@for level in $(LEVELS); do \
	  echo "idle power: $$level"; \
	  $(SIGNOFF) run tests/checks/idle_power/$$level.toml --only power --out $(IDLE_DIR)/$$level \
	    > $(IDLE_DIR)-$$level.log 2>&1 || { tail -5 $(IDLE_DIR)-$$level.log; exit 1; }; \
	done

check-figures:
	@python3 tests/checks/figures.py $(BUILD_DIR)/signoff $(IDLE_DIR)

check-figures-case:
	@echo "figure check of tests/cases/figures_bad, which must fail:"
	@status=0; python3 tests/checks/figures.py tests/cases/figures_bad/signoff tests/cases/figures_bad/idle \
	  tests/cases/figures_bad/wfec.toml > $(BUILD_DIR)/check_figures_case.log 2>&1 || status=$$?; \
	  cat $(BUILD_DIR)/check_figures_case.log; \
	  test $$status -eq 1 && grep -q '^figure check: 7 failures' $(BUILD_DIR)/check_figures_case.log

# Workload power of every level and the chip by clock network, registers,
# logic and macros, from the whole sign-off runs, and once on a bad input
.PHONY: power-breakdown check-power-breakdown-case

power-breakdown:
	@python3 flow/common/power_breakdown.py $(BUILD_DIR)/signoff $(BUILD_DIR)/power_breakdown.rst

POWER_CASE := tests/cases/power_breakdown_bad

check-power-breakdown-case:
	@echo "power breakdown of $(POWER_CASE), which must fail:"
	@mkdir -p $(CHECKS_DIR)
	@status=0; python3 flow/common/power_breakdown.py $(POWER_CASE)/signoff $(CHECKS_DIR)/power_breakdown_case.rst \
	  --config $(POWER_CASE)/config > $(CHECKS_DIR)/power_breakdown_case.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/power_breakdown_case.log; \
	  test $$status -eq 1 && grep -q '^power breakdown: FAIL wfec_ctrl: power_mw is 1.3300 mW here' \
	    $(CHECKS_DIR)/power_breakdown_case.log
