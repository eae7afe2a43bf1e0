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

# The chip's netlists, all three levels, and its RTL
chip_netlists = $(foreach level,wfec $(PARTITIONS),$(call chip_dir,$(level))/$(1).v)
chip_check_env = $(check_env) RESET_BUILD=$(CHECKS_DIR)/reset_xstate RTL_DIR=rtl \
  SYNTH_NETLISTS="$(call chip_netlists,synth)" \
  FINAL_NETLISTS="$(call chip_netlists,final)"

.PHONY: check-reset-xstate check-reset-xstate-rtl check-reset-xstate-netlist \
  check-reset-xstate-layout check-reset-xstate-case check-scan-shift \
  $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-case

# Reset from unknown and random starts, on the RTL, on the synthesized
# netlists of all three levels together and on their final netlists, where
# the scan chains drive scan_out
check-reset-xstate: check-reset-xstate-rtl check-reset-xstate-netlist check-reset-xstate-layout \
  check-reset-xstate-case

check-reset-xstate-rtl: $(CELL_MODELS)
	@$(chip_check_env) sh tests/checks/reset_xstate/run.sh rtl

check-reset-xstate-netlist: $(CELL_MODELS) $(call chip_netlists,synth)
	@$(chip_check_env) sh tests/checks/reset_xstate/run.sh netlist

check-reset-xstate-layout: $(CELL_MODELS) $(call chip_netlists,final)
	@$(chip_check_env) sh tests/checks/reset_xstate/run.sh layout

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
scan_netlist = $(call chip_dir,$(1))/$(if $(filter place,$(SCAN_STAGE)),scan_netlist.v,final.v)
scan_netlists = $(call scan_netlist,$(1)) \
  $(if $(filter wfec,$(1)),$(foreach partition,$(PARTITIONS),$(call scan_netlist,$(partition))))

$(BUILD_DIR)/%/scan_netlist.v: $(BUILD_DIR)/%/place.odb tests/checks/scan_shift/write_netlist.tcl
	@DB=$< NETLIST=$@ $(PNR_RUN) tests/checks/scan_shift/write_netlist.tcl > $(@D)/scan_netlist.log 2>&1 \
	  || { tail -20 $(@D)/scan_netlist.log; exit 1; }

check-scan-shift: $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-case

define scan_shift_check
check-scan-shift-$(1): $(CELL_MODELS) $(call scan_netlists,$(1))
	@$(check_env) SCAN_BUILD=$(CHECKS_DIR)/scan_shift/$(1) sh tests/checks/scan_shift/run.sh $(1) $(call scan_netlists,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_check,$(level))))

# Chains 1 to 3 of the bad case must fail in the bench, chain 3 in its capture
# cycles, and chain 0 must pass
SCAN_CASE := tests/cases/scan_shift_bad.v

check-scan-shift-case: $(CELL_MODELS)
	@echo "scan shift check of $(SCAN_CASE), which must fail:"
	@status=0; $(check_env) SCAN_BUILD=$(CHECKS_DIR)/scan_shift/case SCAN_TABLE=tests/cases/scan_shift_bad.csv \
	  sh tests/checks/scan_shift/run.sh wfec_slice $(SCAN_CASE) \
	  > $(CHECKS_DIR)/scan_shift_case.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/scan_shift_case.log; \
	  test $$status -ne 0 && grep -q '^ok    chain 0:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 1:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 2:' $(CHECKS_DIR)/scan_shift_case.log \
	    && grep -q '^FAIL  chain 3: scan_out was not 0' $(CHECKS_DIR)/scan_shift_case.log

# The chain table of the specification, from the top's final netlist and its
# partitions'
.PHONY: scan-table check-scan-shift-top-cases check-scan-table-case check-scan-link-case

scan-table: $(call scan_netlists,wfec)
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/checks/scan_shift/scan_chains.py --write-table doc/scan_chains.csv wfec \
	  $(CHECKS_DIR)/scan_table.svh $(call scan_netlists,wfec) | tail -1

# The top's chains against a table one flop short of chain 3, and with the
# link after chain 3's first top flop cut: both must fail
check-scan-shift-top-cases: check-scan-table-case check-scan-link-case

check-scan-table-case: $(CELL_MODELS) $(call scan_netlists,wfec)
	@echo "scan shift check of the top with a table one flop short of chain 3, which must fail:"
	@mkdir -p $(CHECKS_DIR)
	@awk -v chain=3 -f tests/cases/scan_table_short.awk doc/scan_chains.csv > $(CHECKS_DIR)/scan_table_short.csv
	@status=0; $(check_env) SCAN_TABLE=$(CHECKS_DIR)/scan_table_short.csv SCAN_BUILD=$(CHECKS_DIR)/scan_shift/table_case \
	  sh tests/checks/scan_shift/run.sh wfec $(call scan_netlists,wfec) > $(CHECKS_DIR)/scan_table_case.log 2>&1 \
	  || status=$$?; \
	  cat $(CHECKS_DIR)/scan_table_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL  chain 3: [0-9]* flops, the table gives [0-9]*$$' $(CHECKS_DIR)/scan_table_case.log \
	    && test $$(grep -c '^FAIL' $(CHECKS_DIR)/scan_table_case.log) -eq 1

check-scan-link-case: $(CELL_MODELS) $(call scan_netlists,wfec)
	@echo "scan shift check of the top with one link of chain 3 cut, which must fail:"
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/checks/scan_shift/cut_link.py wfec 3 $(call scan_netlist,wfec) $(CHECKS_DIR)/scan_link_cut.v \
	  $(foreach p,$(PARTITIONS),$(call scan_netlist,$(p)))
	@status=0; $(check_env) SCAN_BUILD=$(CHECKS_DIR)/scan_shift/link_case sh tests/checks/scan_shift/run.sh wfec \
	  $(CHECKS_DIR)/scan_link_cut.v $(foreach p,$(PARTITIONS),$(call scan_netlist,$(p))) \
	  > $(CHECKS_DIR)/scan_link_case.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/scan_link_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL  wfec: chain 3 ends at net .* without reaching a scan input or scan_out' \
	    $(CHECKS_DIR)/scan_link_case.log

# The top-level bench on a design with one fault, which it must catch: an
# early register acknowledge, a late first recovery, empty blocks given up
# without a request, a write refused behind a stale copy for its slot, and
# no base of the top's own after rst_n
.PHONY: check-bench-case

check-bench-case:
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_regs.v \
	  tests/cases/register_answer_kept.sed registers "reg_ack rose 1 reg_clk cycles after"
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_ctrl_recover.v \
	  tests/cases/recovery_late.sed recovery "left 90 cycles after the last packet arrived, limit 89"
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_ctrl_table.v \
	  tests/cases/ahead_gives_up_empty.sed limits "stall are requested: [0-9]* blocks lost data packets without a request"
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_ingress.v \
	  tests/cases/stale_refuses_write.sed retransmit "right behind a stale copy for its slot, was"
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/bench_case/run.sh wfec_ingress.v \
	  tests/cases/no_base_before_control.sed resets "behind a stale copy after the first good packet since rst_n"

# Power over the idle run's quiet window at each level, and the targets that
# sign-off computes figures for but does not judge, once on a bad input too
SIGNOFF  ?= signoff
IDLE_DIR := $(BUILD_DIR)/idle_power

.PHONY: idle-power check-figures check-figures-case

idle_config = tests/checks/idle_power/$(1).toml

idle-power:
	@$(foreach level,$(LEVELS),echo "idle power: $(level)" && \
	  $(SIGNOFF) run $(call idle_config,$(level)) --only power --out $(IDLE_DIR)/$(level) \
	    > $(IDLE_DIR)-$(level).log 2>&1 || { tail -5 $(IDLE_DIR)-$(level).log; exit 1; };) true

# The figure script reads each level's run by its level name, so the chip's
# runs are linked under those names
FIGURE_RUNS := $(CHECKS_DIR)/figures/signoff
chip_run = $(BUILD_DIR)/signoff/$(1)
FIGURE_CONFIG = signoff/wfec.toml

check-figures:
	@rm -rf $(FIGURE_RUNS) && mkdir -p $(FIGURE_RUNS)
	@$(foreach level,$(LEVELS),ln -s $(abspath $(call chip_run,$(level))) $(FIGURE_RUNS)/$(level) &&) true
	@python3 tests/checks/figures.py $(FIGURE_RUNS) $(IDLE_DIR) $(FIGURE_CONFIG)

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

# Worst slack into the registers that release 1.6's RTL changes made or fed,
# over the flat design at SS and FF, for the run record
.PHONY: new-paths

new-paths:
	@status=0; for corner in SS FF; do \
	  env $(FLAT_FOLDERS) SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    NEW_PATHS_CORNER=$$corner NEW_PATHS_OUT=$(CHECKS_DIR)/new_paths $(STA) -exit tests/checks/new_paths.tcl \
	    > $(CHECKS_DIR)/new_paths_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|top|control)' $(CHECKS_DIR)/new_paths_$$corner.log; \
	done; exit $$status

# The top-level bench at ACCUMULATORS 1 to 4, for the run record
.PHONY: accumulators

accumulators:
	@BUILD_DIR=$(BUILD_DIR) sh tests/checks/accumulators/run.sh $(SEEDS)
