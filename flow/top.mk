# Back end of the top: clock tree, global and detailed routing, the finished layout, its GDS and checks

# Every stage of the top reads the shared queries of its own folder
TOP_QUERIES := flow/wfec/common.tcl

$(BUILD_DIR)/wfec/floorplan.odb $(BUILD_DIR)/wfec/scan.odb $(BUILD_DIR)/wfec/place.odb: $(call sums,$(TOP_QUERIES))

# The stages behind placement time both corners, so they read the fast
# views of the partitions as well
TOP_STAGES := cts groute route finish
TOP_COMMON := $(LAYOUT_COMMON) $(addprefix flow/common/,cts.tcl route.tcl finish.tcl) $(TOP_QUERIES)
TOP_VIEWS  := $(call blocks_of,wfec) $(foreach p,$(PARTITIONS),$(call chip_lib,$(p),ff))

top_previous_cts    := place
top_previous_groute := cts
top_previous_route  := groute
top_previous_finish := route

top_outputs_finish := $(addprefix $(BUILD_DIR)/wfec/,final.def final.v final.spef)

define top_stage
$(BUILD_DIR)/wfec/$(call stage_db,$(1)).odb $(top_outputs_$(1)) &: $(call sums,flow/wfec/$(1).tcl \
    flow/wfec/settings.tcl $(TOP_COMMON) constraints/wfec.sdc $(TOP_VIEWS) \
    $(BUILD_DIR)/wfec/$(call stage_db,$(top_previous_$(1))).odb)
	@echo "layout: wfec $(1)"
	@mkdir -p $$(@D)
	@env $(call backend_env,wfec) $(PNR_RUN) flow/wfec/$(1).tcl > $(BUILD_DIR)/wfec/$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/wfec/$(1).log; exit 1; }
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# GDS: the top's DEF streamed with the platform's layer map, with the cells'
# layouts and each partition's own GDS merged in as instances
TOP_BLOCK_GDS := $(foreach p,$(PARTITIONS),$(call chip_dir,$(p))/final.gds)

$(BUILD_DIR)/wfec/final.gds: $(call sums,$(BUILD_DIR)/wfec/final.def flow/wfec/merge_gds.py $(TOP_BLOCK_GDS))
	@echo "layout: wfec gds"
	@$(KLAYOUT) -zz -r flow/wfec/merge_gds.py -rd design=$(BUILD_DIR)/wfec/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(foreach p,$(PARTITIONS),$(abspath $(call chip_lef,$(p))))" \
	  -rd cells="$(CELL_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=wfec \
	  -rd blocks="$(foreach p,$(PARTITIONS),$(p)=$(call chip_dir,$(p))/final.gds)" \
	  -rd out=$@ -rd empty='^fakeram' \
	  > $(BUILD_DIR)/wfec/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/wfec/gds.log; exit 1; }

.PHONY: layout-wfec
layout-wfec: $(BUILD_DIR)/wfec/final.gds runs/wfec_final.png runs/wfec_chip.png runs/wfec_congestion.png runs/wfec_scan.png

# Congestion of the top's last global route: guide wires over each gcell
# edge against the capacity that the router keeps after its adjustment
ROUTING_ADJUSTMENT = $(shell sed -n 's/^set routing_adjustment //p' flow/wfec/settings.tcl)

runs/wfec_congestion.png: $(call sums,$(BUILD_DIR)/wfec/groute.odb $(BUILD_DIR)/wfec/placed.def flow/wfec/congestion_map.py)
	@echo "layout: wfec congestion picture"
	@python3 flow/wfec/congestion_map.py $(BUILD_DIR)/wfec/reports/groute.guide $(BUILD_DIR)/wfec/placed.def \
	  $@ $(BUILD_DIR)/wfec/reports/groute_congestion_map.txt $(BUILD_DIR)/wfec/reports/groute_congestion.rpt \
	  $(ROUTING_ADJUSTMENT) $(foreach p,$(PARTITIONS),$(call chip_lef,$(p)))

runs/wfec_final.png: $(call sums,$(BUILD_DIR)/wfec/final.def flow/common/picture.tcl)
	@echo "layout: wfec picture"
	@env $(call layout_env,wfec) DEF=$(BUILD_DIR)/wfec/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(BUILD_DIR)/wfec/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/wfec/picture.log; exit 1; }
	@test -s $@

# The assembled chip from its GDS, with every partition's cells and SRAMs
runs/wfec_chip.png: $(call sums,$(BUILD_DIR)/wfec/final.gds flow/wfec/chip_picture.py)
	@echo "layout: wfec chip picture"
	@$(KLAYOUT) -zz -r flow/wfec/chip_picture.py -rd gds=$(BUILD_DIR)/wfec/final.gds -rd macros="$(MACRO_LEFS)" -rd out=$@ \
	  > $(BUILD_DIR)/wfec/chip_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/wfec/chip_picture.log; exit 1; }
	@test -s $@

# The scan segments of the finished top, each chain's flops in its colour
runs/wfec_scan.png: $(call sums,$(BUILD_DIR)/wfec/final.def $(BUILD_DIR)/wfec/reports/scan_segments.txt \
    flow/wfec/scan_picture.tcl)
	@echo "layout: wfec scan picture"
	@env $(call layout_env,wfec) DEF=$(BUILD_DIR)/wfec/final.def SEGMENTS=$(BUILD_DIR)/wfec/reports/scan_segments.txt \
	  PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/wfec/scan_picture.tcl \
	  > $(BUILD_DIR)/wfec/scan_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/wfec/scan_picture.log; exit 1; }
	@test -s $@

# Plain channels of the finished top, and once on a bad input, which must fail
.PHONY: check-channels check-channels-case

check-channels: $(BUILD_DIR)/wfec/final.def
	@env $(call layout_env,wfec) DEF=$< $(OPENROAD) -exit tests/checks/channels.tcl \
	  > $(BUILD_DIR)/wfec/check_channels.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|channel check)' $(BUILD_DIR)/wfec/check_channels.log; \
	  grep -q '^channel check of wfec: passed' $(BUILD_DIR)/wfec/check_channels.log && test $$status -eq 0

check-channels-case:
	@echo "channel check of tests/cases/channels_bad.def, which must fail:"
	@env $(call layout_env,wfec) DEF=tests/cases/channels_bad.def $(OPENROAD) -exit tests/checks/channels.tcl \
	  > $(BUILD_DIR)/check_channels_case.log 2>&1; \
	  grep -E '^(ok|FAIL|channel check)' $(BUILD_DIR)/check_channels_case.log; \
	  grep -q '^channel check of wfec: [0-9]* failures' $(BUILD_DIR)/check_channels_case.log

# Flat timing of the top with its partitions, from the final netlists and
# parasitics that sign-off writes for each level, in both modes at both
# corners. The functional runs also write the clock report of every sink and
# the slack of each group of boundary paths into the hand-off folder. Each
# case must fail: a clock that no layout meets, and a clock that arrives
# late at every sink and later still at part of one slice.
STA ?= sta
FLAT_DIR := $(BUILD_DIR)/flat_timing
FLAT_FOLDERS = FLAT_WFEC=$(BUILD_DIR)/signoff/wfec \
  FLAT_WFEC_SLICE=$(BUILD_DIR)/signoff/wfec_slice FLAT_WFEC_CTRL=$(BUILD_DIR)/signoff/wfec_ctrl
FLAT_RUN = env $(FLAT_FOLDERS) SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  $(STA) -exit tests/checks/flat_timing.tcl

.PHONY: flat-timing flat-timing-case

flat-timing:
	@mkdir -p $(FLAT_DIR) $(HANDOFF_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) FLAT_HANDOFF=$(HANDOFF_DIR) $(FLAT_RUN) \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|flat timing)' $(FLAT_DIR)/$${mode}_$$corner.log; \
	  grep -q '^flat timing of wfec in '$$mode' at '$$corner': passed' $(FLAT_DIR)/$${mode}_$$corner.log || status=1; \
	done; done; \
	{ echo "# Generated by make flat-timing from the flat design (final netlists and extracted parasitics of every level). Do not edit."; \
	  echo; cat $(FLAT_DIR)/boundary_SS.txt $(FLAT_DIR)/boundary_FF.txt; } > $(HANDOFF_DIR)/boundary_slack.txt || status=1; \
	exit $$status

flat-timing-case:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing with tests/cases/flat_timing_fast.sdc, which must fail:"
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_DIR)/case FLAT_SDC=tests/cases/flat_timing_fast.sdc \
	  $(FLAT_RUN) > $(FLAT_DIR)/case.log 2>&1; \
	  grep -E '^(ok|FAIL|flat timing)' $(FLAT_DIR)/case.log; \
	  grep -q '^flat timing of wfec in func at SS: [0-9]* failures' $(FLAT_DIR)/case.log
	@echo "flat timing with tests/cases/flat_timing_late_clock.sdc, whose clock report must fail:"
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_DIR)/clock_case FLAT_SDC=tests/cases/flat_timing_late_clock.sdc \
	  $(FLAT_RUN) > $(FLAT_DIR)/clock_case.log 2>&1; \
	  grep -E '^(ok|FAIL|flat timing)' $(FLAT_DIR)/clock_case.log; \
	  grep -q '^FAIL clk reaches [0-9]* sinks .* limits 600.0 and 100.0 ps' $(FLAT_DIR)/clock_case.log \
	    && grep -q '^FAIL u_slice3: .* limit 80.0 ps' $(FLAT_DIR)/clock_case.log \
	    && grep -q '^flat timing of wfec in func at SS: [0-9]* failures' $(FLAT_DIR)/clock_case.log
