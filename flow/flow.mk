# Layout through placement: floorplan, supply grid, scan and placement of each level

ifndef PNR
include tools/tools.mk
endif

PNR_RUN  ?= $(PNR) -exit
OPENROAD ?= openroad

LAYOUT_STAGES := floorplan power scan place
LAYOUT_COMMON := $(addprefix flow/common/,platform.tcl floorplan.tcl power.tcl scan.tcl place.tcl spares.tcl) $(PNR_HOOKS)
SUMS := $(BUILD_DIR)/sums

# A layout run repeats exactly only at the same thread count, so each level
# keeps the count that its recorded results were made with
LAYOUT_THREADS_wfec_slice := 3
LAYOUT_THREADS_wfec_ctrl  := 8
LAYOUT_THREADS_wfec       := 8

# What every run of a level reads from its environment
layout_env = LEVEL=$(1) THREADS=$(LAYOUT_THREADS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" TT_LIBS="$(TT_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  DONT_USE="$(SYNTH_DONT_USE)" NETLIST=$(BUILD_DIR)/$(1)/synth.v \
  BLOCKS="$(if $(filter wfec,$(1)),$(PARTITIONS))" \
  $(if $(filter wfec,$(1)),PARTITION_CHAINS=$(PARTITION_CHAINS))

# Folders and views of each level
chip_dir = $(BUILD_DIR)/$(1)
chip_lef = $(call chip_dir,$(1))/$(1).lef
chip_lib = $(call chip_dir,$(1))/$(1)_$(2).lib

# Chain lengths of the partitions, from their final netlists, which the top's
# scan stage sizes its segments by
PARTITION_CHAINS := $(BUILD_DIR)/wfec/partition_chains.txt
CHAIN_TRACER := tests/checks/scan_shift/scan_chains.py

$(PARTITION_CHAINS): $(call sums,$(foreach p,$(PARTITIONS),$(call chip_dir,$(p))/final.v) $(CHAIN_TRACER))
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach p,$(PARTITIONS),python3 $(CHAIN_TRACER) $(p) $(@D)/chains_$(p).svh $(call chip_dir,$(p))/final.v \
	  > $(@D)/chains_$(p).txt || { cat $(@D)/chains_$(p).txt; exit 1; }; \
	  sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/$(p) \1 \2/p' $(@D)/chains_$(p).txt >> $@.new;) true
	@test -s $@.new && mv $@.new $@

# Content stamps
# A stage depends on the stamps of its inputs. A stamp is rewritten only when
# the content behind it changes, so a rebuild upstream that gives the same
# file redoes nothing downstream.
sums = $(patsubst %,$(SUMS)/%.sum,$(1))

$(SUMS)/%.sum: %
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Make would delete the stamps, and the netlists made on the way to them, as
# intermediate files
.SECONDARY:

# The top places its partitions from their abstracts and timing views
blocks_of = $(if $(filter wfec,$(1)),$(foreach p,$(PARTITIONS),$(call chip_lef,$(p)) $(call chip_lib,$(p),ss)))

previous_floorplan :=
previous_power     := floorplan
previous_scan      := power
previous_place     := scan

outputs_scan  = $(if $(filter wfec,$(1)),$(BUILD_DIR)/wfec/reports/scan_segments.txt)
outputs_place = $(BUILD_DIR)/$(1)/placed.def

# The top's scan stage also reads the partitions' chain lengths
scan_inputs = $(if $(filter wfec,$(1)),$(if $(filter scan,$(2)),$(PARTITION_CHAINS)))

# The top's synthesis maps its partitions through release 1.1's views where
# they exist, which a full build must make before the top's netlist. In a
# clean build control's views came after it and the top took control as a
# black box, a netlist other than release 1.2's.
synth_views = $(if $(filter wfec,$(1)),$(if $(filter floorplan,$(2)),$(foreach p,$(PARTITIONS),$(call view_lib,$(p),ss))))

define layout_stage
$(BUILD_DIR)/$(1)/$(2).odb $(call outputs_$(2),$(1)) &: $(call sums,flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) \
    constraints/$(1).sdc $(call blocks_of,$(1)) $(call scan_inputs,$(1),$(2)) $(call synth_views,$(1),$(2)) \
    $(if $(previous_$(2)),$(BUILD_DIR)/$(1)/$(previous_$(2)).odb,$(BUILD_DIR)/$(1)/synth.v))
	@echo "layout: $(1) $(2)"
	@mkdir -p $$(@D)
	@env $(call layout_env,$(1)) $(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Back end of the partitions: clock tree, routing, the last repairs on the
# routed database, and the finished layout with its hand-off files
BACKEND_STAGES := cts route eco finish
BACKEND_COMMON := $(LAYOUT_COMMON) $(addprefix flow/common/,cts.tcl route.tcl eco.tcl finish.tcl)

backend_env = $(call layout_env,$(1)) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)"

previous_cts    := place
previous_route  := cts
previous_eco    := route
previous_finish := eco

# The ECO stage is the same script for every partition
stage_script = $(if $(filter eco,$(2)),flow/common/eco.tcl,flow/$(1)/$(2).tcl)
stage_db     = $(if $(filter finish,$(1)),final,$(1))

outputs_route  = $(BUILD_DIR)/$(1)/groute.odb
outputs_finish = $(addprefix $(BUILD_DIR)/$(1)/,final.def final.v final.spef)

define backend_stage
$(BUILD_DIR)/$(1)/$(call stage_db,$(2)).odb $(call outputs_$(2),$(1)) &: $(call sums,$(call stage_script,$(1),$(2)) \
    flow/$(1)/settings.tcl $(BACKEND_COMMON) constraints/$(1).sdc \
    $(BUILD_DIR)/$(1)/$(call stage_db,$(previous_$(2))).odb)
	@echo "layout: $(1) $(2)"
	@mkdir -p $$(@D)
	@env $(call backend_env,$(1)) $(PNR_RUN) $(call stage_script,$(1),$(2)) > $(BUILD_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
endef

$(foreach partition,$(PARTITIONS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(partition),$(stage)))))

# GDS: the final DEF streamed with the platform's layer map and the cells'
# own layouts merged in as instances. The SRAMs have no layout of their own
# and stay as their abstracts' empty cells.
KLAYOUT   ?= klayout
CELL_GDS  := $(foreach vt,R L SL,$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)

define partition_gds
$(BUILD_DIR)/$(1)/final.gds: $(call sums,$(BUILD_DIR)/$(1)/final.def flow/common/merge_gds.py)
	@echo "layout: $(1) gds"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd design=$(BUILD_DIR)/$(1)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(1) -rd out=$$@ -rd empty='^fakeram' \
	  > $(BUILD_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/gds.log; exit 1; }
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_gds,$(partition))))

# Partition views from the routed database, one corner a run
define partition_views
$(call view_lef,$(1)) $(call view_lib,$(1),ss) $(call view_lib,$(1),ff) $(call view_lib,$(1),tt) &: \
    $(call sums,$(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.spef flow/common/abstract.tcl \
    flow/$(1)/settings.tcl constraints/$(1).sdc)
	@echo "layout: $(1) views"
	@for corner in ss ff tt; do \
	  env $(call layout_env,$(1)) CORNER=$$$$corner $(PNR_RUN) flow/common/abstract.tcl \
	    > $(BUILD_DIR)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# Pictures
runs/%_placed.png: $(call sums,$(BUILD_DIR)/%/placed.def flow/common/picture.tcl)
	@echo "layout: $* picture"
	@env $(call layout_env,$*) DEF=$(BUILD_DIR)/$*/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/picture.log; exit 1; }
	@test -s $@

# A finished level with its spare groups and their tie nets in colour
runs/%_spares.png: $(call sums,$(BUILD_DIR)/%/final.def flow/common/picture.tcl)
	@echo "layout: $* spare picture"
	@env $(call layout_env,$*) DEF=$(BUILD_DIR)/$*/final.def PICTURE=$@ HIGHLIGHT='spare_g*' HIGHLIGHT_NETS='spare_g*' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > $(BUILD_DIR)/$*/spare_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/spare_picture.log; exit 1; }
	@test -s $@

SPARE_PICTURES := $(foreach level,$(LEVELS),runs/$(level)_spares.png)

# The integration notes' table of every level's spare groups, from the
# finished layouts
.PHONY: spare-table
spare-table: $(foreach level,$(LEVELS),$(call chip_dir,$(level))/final.def)
	@python3 flow/common/spare_table.py doc/spare_groups.csv \
	  $(foreach level,$(LEVELS),$(level) $(call chip_dir,$(level))/final.def)
	@echo "spare table: $$(($$(wc -l < doc/spare_groups.csv) - 1)) groups in doc/spare_groups.csv"

# Floorplan and scan check of a placed level, and once on a bad input, which
# must fail
.PHONY: $(addprefix place-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) \
  check-floorplan-case check-spares-case layout-ci

$(addprefix place-,$(LEVELS)): place-%: $(BUILD_DIR)/%/placed.def runs/%_placed.png

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD_DIR)/%/placed.def
	@env $(call layout_env,$*) DEF=$< $(OPENROAD) -exit tests/floorplan/check_floorplan.tcl \
	  > $(BUILD_DIR)/$*/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|floorplan check)' $(BUILD_DIR)/$*/check_floorplan.log; \
	  grep -q '^floorplan check of $*: passed' $(BUILD_DIR)/$*/check_floorplan.log && test $$status -eq 0

check-floorplan-case:
	@echo "floorplan check of tests/cases/floorplan_bad.def, which must fail:"
	@env $(call layout_env,wfec_slice) DEF=tests/cases/floorplan_bad.def \
	  $(OPENROAD) -exit tests/floorplan/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_case.log 2>&1; \
	  grep -E '^(ok|FAIL|floorplan check)' $(BUILD_DIR)/check_floorplan_case.log; \
	  grep -q '^floorplan check of wfec_slice: [0-9]* failures' $(BUILD_DIR)/check_floorplan_case.log

# The spare check on the slice's placed DEF with one spare group taken out
check-spares-case: $(BUILD_DIR)/wfec_slice/placed.def
	@echo "floorplan check with tests/cases/spares_group_removed.awk, which must fail:"
	@awk -f tests/cases/spares_group_removed.awk $< $< > $(BUILD_DIR)/spares_bad.def
	@env $(call layout_env,wfec_slice) DEF=$(BUILD_DIR)/spares_bad.def \
	  $(OPENROAD) -exit tests/floorplan/check_floorplan.tcl > $(BUILD_DIR)/check_spares_case.log 2>&1; \
	  grep -E '^(FAIL|floorplan check)' $(BUILD_DIR)/check_spares_case.log; \
	  grep -q '^FAIL spare group 3 is missing' $(BUILD_DIR)/check_spares_case.log \
	    && grep -q '^floorplan check of wfec_slice: [0-9]* failures' $(BUILD_DIR)/check_spares_case.log

# What CI runs: the slice through placement, which stops on an unconstrained
# endpoint, a name in the SDC that matches nothing, an illegal macro or an
# unconnected supply, and the floorplan check
layout-ci: check-floorplan-wfec_slice check-floorplan-case check-spares-case

# Clock tree and cell share checks of a finished partition, and once each on
# a bad input, which must fail
.PHONY: $(addprefix check-clock-,$(PARTITIONS)) $(addprefix check-cells-,$(PARTITIONS)) \
  check-backend-cases check-backend

define partition_backend_checks
check-clock-$(1): $(call chip_dir,$(1))/final.def
	@env $(call layout_env,$(1)) DEF=$$< \
	  REPORT=$(call chip_dir,$(1))/reports/clock_sinks.txt $(OPENROAD) -exit tests/checks/clock_tree.tcl \
	  > $(call chip_dir,$(1))/check_clock.log 2>&1; status=$$$$?; \
	  grep -E '^(ok|FAIL|clock tree check)' $(call chip_dir,$(1))/check_clock.log; \
	  grep -q '^clock tree check of $(1): passed' $(call chip_dir,$(1))/check_clock.log && test $$$$status -eq 0

check-cells-$(1): $(call chip_dir,$(1))/final.def
	@env $(call layout_env,$(1)) DEF=$$< $(OPENROAD) -exit tests/checks/cell_shares.tcl \
	  > $(call chip_dir,$(1))/check_cells.log 2>&1; status=$$$$?; \
	  grep -E '^(ok|FAIL|cell share check)' $(call chip_dir,$(1))/check_cells.log; \
	  grep -q '^cell share check of $(1): passed' $(call chip_dir,$(1))/check_cells.log && test $$$$status -eq 0
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_backend_checks,$(partition))))

check-backend-cases:
	@echo "clock tree check of tests/cases/clock_tree_bad.def, which must fail:"
	@env $(call layout_env,wfec_slice) DEF=tests/cases/clock_tree_bad.def \
	  REPORT=$(BUILD_DIR)/check_clock_case.txt $(OPENROAD) -exit tests/checks/clock_tree.tcl \
	  > $(BUILD_DIR)/check_clock_case.log 2>&1; \
	  grep -E '^(ok|FAIL|clock tree check)' $(BUILD_DIR)/check_clock_case.log; \
	  grep -q '^clock tree check of wfec_slice: [0-9]* failures' $(BUILD_DIR)/check_clock_case.log
	@echo "cell share check of tests/cases/cell_shares_bad.def, which must fail:"
	@env $(call layout_env,wfec_slice) DEF=tests/cases/cell_shares_bad.def \
	  $(OPENROAD) -exit tests/checks/cell_shares.tcl > $(BUILD_DIR)/check_cells_case.log 2>&1; \
	  grep -E '^(ok|FAIL|cell share check)' $(BUILD_DIR)/check_cells_case.log; \
	  grep -q '^cell share check of wfec_slice: [0-9]* failures' $(BUILD_DIR)/check_cells_case.log

# Cell shares of the top alone and of the chip, each partition counted once
# for every instance of it
.PHONY: check-cells-wfec check-cells-chip-case

check-cells-wfec: $(BUILD_DIR)/wfec/final.def $(foreach p,$(PARTITIONS),$(call chip_dir,$(p))/final.def)
	@env $(call layout_env,wfec) DEF=$< BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(call chip_lef,$(p)))" \
	  PARTITION_DEFS="$(foreach p,$(PARTITIONS),$(p) $(call chip_dir,$(p))/final.def)" \
	  $(OPENROAD) -exit tests/checks/cell_shares.tcl > $(BUILD_DIR)/wfec/check_cells.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|cell share check)' $(BUILD_DIR)/wfec/check_cells.log; \
	  grep -q '^cell share check of wfec: passed' $(BUILD_DIR)/wfec/check_cells.log && test $$status -eq 0

check-cells-chip-case: $(foreach p,$(PARTITIONS),$(call view_lef,$(p)))
	@echo "cell share check of the chip of tests/cases/cell_shares_top_bad.def, which must fail:"
	@env $(call layout_env,wfec) DEF=tests/cases/cell_shares_top_bad.def BLOCK_LEFS="$^" \
	  PARTITION_DEFS="wfec_slice tests/cases/cell_shares_bad.def wfec_ctrl tests/cases/cell_shares_bad.def" \
	  $(OPENROAD) -exit tests/checks/cell_shares.tcl > $(BUILD_DIR)/check_cells_chip_case.log 2>&1; \
	  grep -E '^(ok|FAIL|cell share check)' $(BUILD_DIR)/check_cells_chip_case.log; \
	  grep -q '^FAIL chip: ' $(BUILD_DIR)/check_cells_chip_case.log

check-backend: $(addprefix check-clock-,$(PARTITIONS)) $(addprefix check-cells-,$(PARTITIONS)) check-backend-cases \
  check-cells-wfec check-cells-chip-case
