# The project's own checks on the chip of ECO 1 (release 1.1's slices and
# top with the ECO'd control), and the ECO's hand-off files

ECO1_CHECKS  := $(ECO1_DIR)/checks
ECO1_CONTROL := $(ECO1_DIR)/wfec_ctrl

# Layout folder and sign-off run of each level of the ECO'd chip
eco1_layout = $(if $(filter wfec_ctrl,$(1)),$(ECO1_CONTROL),$(BUILD_DIR)/$(1))

eco1_run_wfec_slice := wfec_slice
eco1_run_wfec_ctrl  := wfec_ctrl-eco1
eco1_run_wfec       := wfec-eco1
eco1_signoff = $(BUILD_DIR)/signoff/$(eco1_run_$(1))

# The ECO'd top's sign-off configuration, for its idle power and the figure
# check
ECO1_TOP_CONFIG ?= signoff/wfec_eco1.toml

# The checks depend on no layout file, so that make never starts a layout
# stage for them. Each one fails on an input that is missing.
eco1_inputs = for file in $(1); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done

# The tool's errors, for a check that stopped before its verdict
eco1_errors = grep -E '^(\[ERROR|Error)' $(1) | head -3

.PHONY: own-checks-eco1 flat-timing-eco1 check-backend-eco1 check-clock-eco1 check-cells-eco1 \
  check-cells-chip-eco1 check-reset-xstate-eco1 check-scan-shift-eco1 idle-power-eco1 check-figures-eco1

# The short checks first, so that a bad input stops the run early
own-checks-eco1: check-eco1-top-frozen check-eco1-top-frozen-case check-backend-eco1 check-reset-xstate-eco1 \
  check-scan-shift-eco1 flat-timing-eco1 \
  idle-power-eco1 check-figures-eco1

# Flat timing
# The release's recipe on the ECO's sign-off runs. The clock report and the
# boundary slack stay beside the reports.
ECO1_FLAT_DIR := $(ECO1_CHECKS)/flat_timing

flat-timing-eco1:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO1_FLAT_DIR) HANDOFF_DIR=$(ECO1_FLAT_DIR) \
	  FLAT_FOLDERS="FLAT_WFEC=$(call eco1_signoff,wfec) FLAT_WFEC_SLICE=$(call eco1_signoff,wfec_slice) \
	  FLAT_WFEC_CTRL=$(call eco1_signoff,wfec_ctrl)"

# Clock tree and cell shares
check-backend-eco1: check-clock-eco1 check-cells-eco1 check-cells-chip-eco1

check-clock-eco1:
	@$(call eco1_inputs,$(ECO1_CONTROL)/final.def)
	@mkdir -p $(ECO1_CHECKS)/wfec_ctrl
	@env $(call layout_env,wfec_ctrl) DEF=$(ECO1_CONTROL)/final.def \
	  REPORT=$(ECO1_CHECKS)/wfec_ctrl/clock_sinks.txt $(OPENROAD) -exit tests/checks/clock_tree.tcl \
	  > $(ECO1_CHECKS)/wfec_ctrl/check_clock.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|clock tree check)' $(ECO1_CHECKS)/wfec_ctrl/check_clock.log; \
	  grep -q '^clock tree check of wfec_ctrl: passed' $(ECO1_CHECKS)/wfec_ctrl/check_clock.log && test $$status -eq 0 \
	  || { $(call eco1_errors,$(ECO1_CHECKS)/wfec_ctrl/check_clock.log); exit 1; }

check-cells-eco1:
	@$(call eco1_inputs,$(ECO1_CONTROL)/final.def)
	@mkdir -p $(ECO1_CHECKS)/wfec_ctrl
	@env $(call layout_env,wfec_ctrl) DEF=$(ECO1_CONTROL)/final.def $(OPENROAD) -exit tests/checks/cell_shares.tcl \
	  > $(ECO1_CHECKS)/wfec_ctrl/check_cells.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|cell share check)' $(ECO1_CHECKS)/wfec_ctrl/check_cells.log; \
	  grep -q '^cell share check of wfec_ctrl: passed' $(ECO1_CHECKS)/wfec_ctrl/check_cells.log && test $$status -eq 0 \
	  || { $(call eco1_errors,$(ECO1_CHECKS)/wfec_ctrl/check_cells.log); exit 1; }

ECO1_PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(call eco1_layout,$(p))/$(p).lef)
ECO1_PARTITION_DEFS := $(foreach p,$(PARTITIONS),$(call eco1_layout,$(p))/final.def)

check-cells-chip-eco1:
	@$(call eco1_inputs,$(BUILD_DIR)/wfec/final.def $(ECO1_PARTITION_LEFS) $(ECO1_PARTITION_DEFS))
	@mkdir -p $(ECO1_CHECKS)/wfec
	@env $(call layout_env,wfec) DEF=$(BUILD_DIR)/wfec/final.def BLOCK_LEFS="$(ECO1_PARTITION_LEFS)" \
	  PARTITION_DEFS="$(foreach p,$(PARTITIONS),$(p) $(call eco1_layout,$(p))/final.def)" \
	  $(OPENROAD) -exit tests/checks/cell_shares.tcl > $(ECO1_CHECKS)/wfec/check_cells.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|cell share check)' $(ECO1_CHECKS)/wfec/check_cells.log; \
	  grep -q '^cell share check of wfec: passed' $(ECO1_CHECKS)/wfec/check_cells.log && test $$status -eq 0 \
	  || { $(call eco1_errors,$(ECO1_CHECKS)/wfec/check_cells.log); exit 1; }

# Reset and scan shift simulations
ECO1_CELL_MODELS := $(ECO1_CHECKS)/cell_models.v

$(ECO1_CELL_MODELS): tests/checks/reset_xstate/cell_models.py $(TT_LIBS) $(SC_LEFS)
	@mkdir -p $(@D)
	@python3 $< $@ $(TT_LIBS) --lef $(SC_LEFS)

eco1_check_env = BUILD_DIR=$(BUILD_DIR) CELL_MODELS=$(ECO1_CELL_MODELS) SIM_RUN="$(SIM_RUN)"

# Top first, then the partitions, as the release's check reads them
eco1_netlists = $(foreach level,wfec $(PARTITIONS),$(call eco1_layout,$(level))/$(1).v)

check-reset-xstate-eco1: $(ECO1_CELL_MODELS) eco1-src
	@for source in rtl netlist layout; do \
	  $(eco1_check_env) RESET_BUILD=$(ECO1_CHECKS)/reset_xstate RTL_DIR=$(ECO1_SRC)/rtl \
	    SYNTH_NETLISTS="$(call eco1_netlists,synth)" FINAL_NETLISTS="$(call eco1_netlists,final)" \
	    sh tests/checks/reset_xstate/run.sh $$source || exit 1; \
	done

# A level's final netlist, and at the top its partitions' after its own
eco1_level_netlists = $(call eco1_layout,$(1))/final.v \
  $(if $(filter wfec,$(1)),$(foreach p,$(PARTITIONS),$(call eco1_layout,$(p))/final.v))

check-scan-shift-eco1: $(addprefix check-scan-shift-eco1-,$(LEVELS))

define eco1_scan_shift
.PHONY: check-scan-shift-eco1-$(1)
check-scan-shift-eco1-$(1): $(ECO1_CELL_MODELS)
	@$(eco1_check_env) SCAN_BUILD=$(ECO1_CHECKS)/scan_shift/$(1) \
	  sh tests/checks/scan_shift/run.sh $(1) $(call eco1_level_netlists,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call eco1_scan_shift,$(level))))

# Idle power and figures
# The slice is release 1.1's, and so is its configuration
ECO1_IDLE_DIR := $(ECO1_CHECKS)/idle_power

eco1_idle_config_wfec_slice := tests/checks/idle_power/wfec_slice.toml
eco1_idle_config_wfec_ctrl  := tests/checks/idle_power/wfec_ctrl_eco1.toml
eco1_idle_config_wfec       := tests/checks/idle_power/wfec_eco1.toml -D config=$(ECO1_TOP_CONFIG)

idle-power-eco1: $(addprefix idle-power-eco1-,$(LEVELS))

define eco1_idle_power
.PHONY: idle-power-eco1-$(1)
idle-power-eco1-$(1):
	@echo "idle power: $(eco1_run_$(1))"
	@mkdir -p $(ECO1_IDLE_DIR)
	@$(SIGNOFF) run $(eco1_idle_config_$(1)) --only power --out $(ECO1_IDLE_DIR)/$(1) \
	  > $(ECO1_IDLE_DIR)/$(1).log 2>&1 || { tail -5 $(ECO1_IDLE_DIR)/$(1).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call eco1_idle_power,$(level))))

# The figure script reads each level's run by its level name, so the ECO's
# runs are linked under those names
ECO1_FIGURE_RUNS := $(ECO1_CHECKS)/figures/signoff

check-figures-eco1: idle-power-eco1
	@rm -rf $(ECO1_FIGURE_RUNS) && mkdir -p $(ECO1_FIGURE_RUNS)
	@$(foreach level,$(LEVELS),ln -s $(abspath $(call eco1_signoff,$(level))) $(ECO1_FIGURE_RUNS)/$(level) &&) true
	@status=0; python3 tests/checks/figures.py $(ECO1_FIGURE_RUNS) $(ECO1_IDLE_DIR) $(ECO1_TOP_CONFIG) \
	  > $(ECO1_CHECKS)/figures/figures.log 2>&1 || status=$$?; \
	  cat $(ECO1_CHECKS)/figures/figures.log; \
	  exit $$status

# Views of the top with the ECO'd control
# Written as the release's are, from the top's finished database, in a
# project view where build/wfec_ctrl is the ECO's folder and build/wfec a
# folder of its own, so that nothing of the release is written.
ECO1_TOP_VIEW       := $(ECO1_DIR)/top_view
ECO1_TOP_VIEW_FILES := $(addprefix $(ECO1_TOP_VIEW)/build/wfec/,wfec.lef $(foreach corner,$(HANDOFF_CORNERS),wfec_$(corner).lib))

$(ECO1_TOP_VIEW_FILES) &: $(BUILD_DIR)/wfec/final.odb $(BUILD_DIR)/wfec/final.spef $(ECO1_SRC)/manifest \
    flow/common/abstract.tcl flow/common/platform.tcl flow/wfec/settings.tcl $(TOP_QUERIES) \
    $(foreach p,$(PARTITIONS),$(call eco1_layout,$(p))/$(p).lef \
      $(foreach corner,$(HANDOFF_CORNERS),$(call eco1_layout,$(p))/$(p)_$(corner).lib))
	@echo "eco1: wfec views"
	@rm -rf $(ECO1_TOP_VIEW) && mkdir -p $(ECO1_TOP_VIEW)/build/wfec
	@ln -s $(CURDIR)/flow $(CURDIR)/tools $(ECO1_TOP_VIEW)/
	@ln -s $(abspath $(ECO1_SRC))/constraints $(ECO1_TOP_VIEW)/constraints
	@$(foreach p,$(PARTITIONS),ln -s $(abspath $(call eco1_layout,$(p))) $(ECO1_TOP_VIEW)/build/$(p) &&) true
	@ln -s $(abspath $(BUILD_DIR))/wfec/final.odb $(abspath $(BUILD_DIR))/wfec/final.spef $(ECO1_TOP_VIEW)/build/wfec/
	@for corner in $(HANDOFF_CORNERS); do \
	  (cd $(ECO1_TOP_VIEW) && env $(call layout_env,wfec) CORNER=$$corner $(PNR_RUN) flow/common/abstract.tcl) \
	    > $(ECO1_TOP_VIEW)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_TOP_VIEW)/abstract_$$corner.log; exit 1; }; \
	done

# Hand-off files of the two levels that the ECO changes, in a folder of
# their own. The SDC headers name the files as the release's do, since the
# patched sources keep their names.
ECO1_HANDOFF := $(HANDOFF_DIR)/eco1
ECO1_LEVELS  := wfec_ctrl wfec

eco1_views_wfec_ctrl := $(ECO1_CONTROL)
eco1_views_wfec      := $(ECO1_TOP_VIEW)/build/wfec

define eco1_handoff_level
$(ECO1_HANDOFF)/$(1).gds: $(ECO1_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(ECO1_HANDOFF)/$(1).lef: $(eco1_views_$(1))/$(1).lef
	@mkdir -p $$(@D)
	@cp $$< $$@

$(ECO1_HANDOFF)/$(1).v: $(call eco1_level_netlists,$(1))
	@mkdir -p $$(@D)
	@cat $$^ > $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(ECO1_HANDOFF)/$(1)_$(corner).lib: $(eco1_views_$(1))/$(1)_$(corner).lib
	@mkdir -p $$(@D)
	@cp $$< $$@

$(ECO1_HANDOFF)/$(1)_$(corner).spef: $(call eco1_layout,$(1))/final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@
)

$(foreach mode,$(HANDOFF_MODES),
$(ECO1_HANDOFF)/$(1)_$(mode).sdc: $(ECO1_SRC)/manifest
	@mkdir -p $$(@D)
	@{ echo "# constraints/$(1).sdc in the $(mode) mode"; echo "set ::SIGNOFF_MODE $(mode)"; \
	  cat $(ECO1_SRC)/constraints/$(1).sdc; } > $$@
)
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_handoff_level,$(level))))

ECO1_HANDOFF_FILES := $(foreach level,$(ECO1_LEVELS),$(addprefix $(ECO1_HANDOFF)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

$(ECO1_HANDOFF)/README.rst: $(ECO1_HANDOFF_FILES) flow/common/handoff_eco1_readme.tcl flow/common/handoff_files.tcl
	@echo "hand-off: $(ECO1_HANDOFF)"
	@tclsh flow/common/handoff_eco1_readme.tcl $(ECO1_HANDOFF) $(ECO1_LEVELS) > $@.new && mv $@.new $@

.PHONY: handoff-eco1

# Make keeps a copy whose missing source it takes for an intermediate file,
# so the sources are checked here as well
handoff-eco1: $(ECO1_HANDOFF_FILES) $(ECO1_HANDOFF)/README.rst
	@$(call eco1_inputs,$(foreach level,$(ECO1_LEVELS),$(ECO1_DIR)/$(level)/final.gds \
	  $(call eco1_level_netlists,$(level)) $(call eco1_layout,$(level))/final.spef) \
	  $(foreach suffix,.lef _ss.lib _ff.lib,$(ECO1_CONTROL)/wfec_ctrl$(suffix)))

handoff: handoff-eco1

# The ECO'd top against release 1.1's: sign-off's frozen check refuses a
# start equal to the final layout, which is the ECO'd top's case, so this
# check stands in: every GDS cell outside control unchanged, and the DEF the
# release's. Once on a copy with one shape moved, which must fail.
ECO1_FROZEN_RUN = $(KLAYOUT) -zz -r tests/checks/eco1_top_frozen.py -rd base=$(BUILD_DIR)/wfec/final.gds \
  -rd eco=$(ECO1_TOP)/final.gds -rd base_def=$(BUILD_DIR)/wfec/final.def -rd eco_def=$(ECO1_TOP)/final.def \
  -rd changed=wfec_ctrl

.PHONY: check-eco1-top-frozen check-eco1-top-frozen-case

check-eco1-top-frozen:
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_FROZEN_RUN) > $(ECO1_CHECKS)/top_frozen.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|frozen top check)' $(ECO1_CHECKS)/top_frozen.log; \
	  grep -q '^frozen top check of wfec: passed' $(ECO1_CHECKS)/top_frozen.log && test $$status -eq 0

check-eco1-top-frozen-case:
	@mkdir -p $(ECO1_CHECKS)
	@echo "frozen top check with one shape of the top moved, which must fail:"
	@$(ECO1_FROZEN_RUN) -rd case=1 > $(ECO1_CHECKS)/top_frozen_case.log 2>&1; \
	  grep -E '^(ok|FAIL|frozen top check)' $(ECO1_CHECKS)/top_frozen_case.log; \
	  grep -q '^frozen top check of wfec: [0-9]* failures' $(ECO1_CHECKS)/top_frozen_case.log
