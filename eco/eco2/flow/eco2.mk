# ECO 2 (CRC error flag and layout revision in STATUS): the patched sources,
# their synthesis, and the metal-only ECO of control's routed database of
# release 1.4 on its spare cells

ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch

# The frozen sources with the ECO's patches applied, in a copy under build/
# that is made again whenever a source or a patch changes
ECO2_SOURCES := $(wildcard rtl/*.v rtl/*.vh model/*.sv tb/*.sv tb/*.f tb/models/*.v) constraints/wfec_ctrl.sdc \
  constraints/wfec.sdc

.PHONY: eco2-src eco2-patches
eco2-src: eco2-patches $(ECO2_SRC)/manifest

eco2-patches:
	@for p in $(ECO2_PATCHES); do test -f $$p || { echo "eco2: $$p is missing"; exit 1; }; done

# The manifest lists every patched file by its hash, so that what reads the
# copy is made again only when the copy's content changes
$(ECO2_SRC)/manifest: $(call sums,$(ECO2_SOURCES) $(ECO2_PATCHES)) | eco2-patches
	@echo "eco2: patched sources"
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	@cp -r rtl model tb constraints $(ECO2_SRC).new/
	@for p in $(ECO2_PATCHES); do \
	  test -s $$p || continue; \
	  (cd $(ECO2_SRC).new && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/$$p) \
	    || { echo "eco2: $$p does not apply"; exit 1; }; \
	done
	@(cd $(ECO2_SRC).new && find rtl model tb constraints -type f | sort | xargs sha256sum) > $(ECO2_SRC).new/manifest.new
	@if [ -f $@ ] && cmp -s $(ECO2_SRC).new/manifest.new $@; then rm -rf $(ECO2_SRC).new; touch $@; \
	else rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC) && mv $(ECO2_SRC)/manifest.new $@; fi

# Bench, coverage and mutants of the ECO'd control and chip run on the
# patched copy
function-wfec_ctrl_eco2 function-wfec_eco2: eco2-src

# The patched control, synthesised by the project's script from the copy:
# the netlist that the ECO'd layout is proved equal to
$(ECO2_DIR)/wfec_ctrl/synth.v: $(call sums,$(ECO2_SRC)/manifest $(SYNTH_SCRIPT)) | eco2-patches
	@echo "eco2: synthesis of wfec_ctrl"
	@mkdir -p $(@D)
	@cd $(ECO2_SRC) && env SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) wfec_ctrl $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/synth_counts.rpt

# STATUS bench of the register file on the patched copy, and on the copy
# with tests/cases/crc_flag_reverted.patch, which gives back release 1.4's
# register file, where it must fail with mismatches and not in its build
.PHONY: unit-eco2 check-unit-eco2-case

unit-eco2: eco2-src
	@BUILD_DIR=$(BUILD_DIR)/unit/eco2_status sh tests/unit/status/run.sh $(ECO2_SRC)/rtl

ECO2_UNIT_CASE := $(BUILD_DIR)/unit/eco2_status_case

check-unit-eco2-case: eco2-src
	@echo "status bench with tests/cases/crc_flag_reverted.patch, which must fail:"
	@rm -rf $(ECO2_UNIT_CASE) && mkdir -p $(ECO2_UNIT_CASE)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_UNIT_CASE)/rtl
	@cd $(ECO2_UNIT_CASE) && patch -p1 --fuzz=0 --quiet < $(CURDIR)/tests/cases/crc_flag_reverted.patch
	@cmp -s $(ECO2_UNIT_CASE)/rtl/wfec_ctrl_regs.v rtl/wfec_ctrl_regs.v \
	  || { echo "eco2: the case's register file is not release 1.4's"; exit 1; }
	@status=0; BUILD_DIR=$(ECO2_UNIT_CASE)/bench sh tests/unit/status/run.sh $(ECO2_UNIT_CASE)/rtl \
	  > $(ECO2_UNIT_CASE).log 2>&1 || status=$$?; \
	  grep -m 1 '^MISMATCH cycle' $(ECO2_UNIT_CASE).log; \
	  tail -2 $(ECO2_UNIT_CASE).log; \
	  test $$status -ne 0 && grep -q '^MISMATCH cycle' $(ECO2_UNIT_CASE).log

# Spare cells of control that the ECO wires into the function
ECO2_TAKEN = $(foreach kind,flop aoi21 oai21 nand2,spare_g$(ECO2_GROUP)_$(kind)_0)

# The nets that the ECO taps, found by simulation in release 1.4's netlist
ECO2_CTRL  := $(ECO2_DIR)/wfec_ctrl
ECO2_GROUP := 11

$(ECO2_CTRL)/taps.tcl: $(call sums,$(BUILD_DIR)/wfec_ctrl/final.v $(BUILD_DIR)/wfec_ctrl/final.def \
    flow/wfec_ctrl/eco2_taps.py)
	@echo "eco2: taps in wfec_ctrl"
	@mkdir -p $(@D)
	@python3 flow/wfec_ctrl/eco2_taps.py $(BUILD_DIR)/wfec_ctrl/final.v $(BUILD_DIR)/wfec_ctrl/final.def $@ \
	  --group $(ECO2_GROUP) $(foreach lib,$(TT_LIBS),--lib $(lib))

# The ECO's project view: the project's scripts, with build/wfec_ctrl the
# ECO's folder, so that the layout scripts write there and nowhere else
ECO2_LAYOUT := $(ECO2_DIR)/layout

$(ECO2_LAYOUT)/.made:
	@mkdir -p $(ECO2_LAYOUT)/build $(ECO2_CTRL)
	@for d in flow tools constraints; do ln -sfn $(CURDIR)/$$d $(ECO2_LAYOUT)/$$d; done
	@ln -sfn $(abspath $(ECO2_CTRL)) $(ECO2_LAYOUT)/build/wfec_ctrl
	@touch $@

ECO2_THREADS := 8
eco2_env = $(call backend_env,wfec_ctrl) THREADS=$(ECO2_THREADS)

# The ECO stage on the routed database, then the release's finish stage,
# which finds every row filled and adds no filler
$(ECO2_CTRL)/eco.odb: $(call sums,$(ECO2_CTRL)/taps.tcl $(BUILD_DIR)/wfec_ctrl/final.odb \
    flow/wfec_ctrl/eco2.tcl tools/pnr_eco_hooks.tcl $(BACKEND_COMMON) flow/wfec_ctrl/settings.tcl \
    constraints/wfec_ctrl.sdc) | $(ECO2_LAYOUT)/.made
	@echo "eco2: layout of wfec_ctrl"
	@cd $(ECO2_LAYOUT) && env $(eco2_env) ECO_START=$(abspath $(BUILD_DIR)/wfec_ctrl/final.odb) \
	  ECO_TAPS=$(abspath $(ECO2_CTRL)/taps.tcl) $(PNR_RUN) flow/wfec_ctrl/eco2.tcl \
	  > $(abspath $(ECO2_CTRL))/eco2.log 2>&1 || { tail -20 $(abspath $(ECO2_CTRL))/eco2.log; exit 1; }

$(ECO2_CTRL)/final.odb $(ECO2_CTRL)/final.def $(ECO2_CTRL)/final.v $(ECO2_CTRL)/final.spef &: \
    $(call sums,$(ECO2_CTRL)/eco.odb flow/wfec_ctrl/finish.tcl $(BACKEND_COMMON) \
    flow/wfec_ctrl/settings.tcl constraints/wfec_ctrl.sdc) | $(ECO2_LAYOUT)/.made
	@echo "eco2: finish of wfec_ctrl"
	@cd $(ECO2_LAYOUT) && env $(eco2_env) $(PNR_RUN) flow/wfec_ctrl/finish.tcl \
	  > $(abspath $(ECO2_CTRL))/finish.log 2>&1 || { tail -20 $(abspath $(ECO2_CTRL))/finish.log; exit 1; }

.PHONY: eco2
eco2: $(ECO2_CTRL)/final.odb

# Views of the ECO'd control, one corner a run, by the release's script
ECO2_VIEWS := $(ECO2_CTRL)/wfec_ctrl.lef $(foreach c,ss ff tt,$(ECO2_CTRL)/wfec_ctrl_$(c).lib)

$(ECO2_VIEWS) &: $(call sums,$(ECO2_CTRL)/final.odb $(ECO2_CTRL)/final.spef flow/common/abstract.tcl \
    flow/wfec_ctrl/settings.tcl constraints/wfec_ctrl.sdc) | $(ECO2_LAYOUT)/.made
	@echo "eco2: views of wfec_ctrl"
	@for corner in ss ff tt; do \
	  (cd $(ECO2_LAYOUT) && env $(eco2_env) CORNER=$$corner $(PNR_RUN) flow/common/abstract.tcl) \
	    > $(ECO2_CTRL)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_CTRL)/abstract_$$corner.log; exit 1; }; \
	done

# GDS of the ECO'd control
$(ECO2_CTRL)/final.gds: $(call sums,$(ECO2_CTRL)/final.def flow/common/merge_gds.py)
	@echo "eco2: gds of wfec_ctrl"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd design=$(ECO2_CTRL)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=wfec_ctrl -rd out=$@ -rd empty='^fakeram' \
	  > $(ECO2_CTRL)/gds.log 2>&1 || { tail -20 $(ECO2_CTRL)/gds.log; exit 1; }

# GDS of the ECO'd chip: release 1.4's top with the slice's GDS and the
# ECO'd control's merged in
$(ECO2_DIR)/wfec/final.gds: $(call sums,$(BUILD_DIR)/wfec/final.def flow/wfec/merge_gds.py \
    $(BUILD_DIR)/wfec_slice/final.gds $(ECO2_CTRL)/final.gds $(ECO2_CTRL)/wfec_ctrl.lef)
	@echo "eco2: gds of the chip"
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/wfec/merge_gds.py -rd design=$(BUILD_DIR)/wfec/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(abspath $(BUILD_DIR)/wfec_slice/wfec_slice.lef) \
	  $(abspath $(ECO2_CTRL)/wfec_ctrl.lef)" \
	  -rd cells="$(CELL_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=wfec \
	  -rd blocks="wfec_slice=$(BUILD_DIR)/wfec_slice/final.gds wfec_ctrl=$(ECO2_CTRL)/final.gds" \
	  -rd out=$@ -rd empty='^fakeram' \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Picture of the ECO'd control: the spare cells that the ECO took and the
# nets that it made, over release 1.4's layout
runs/eco2_wfec_ctrl.png: $(call sums,$(ECO2_CTRL)/final.def flow/common/picture.tcl)
	@echo "eco2: picture of wfec_ctrl"
	@env $(call layout_env,wfec_ctrl) DEF=$(ECO2_CTRL)/final.def PICTURE=$@ \
	  HIGHLIGHT='$(ECO2_TAKEN)' \
	  HIGHLIGHT_NETS='eco2_*' QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl \
	  > $(ECO2_CTRL)/picture.log 2>&1 || { tail -20 $(ECO2_CTRL)/picture.log; exit 1; }
	@test -s $@

.PHONY: eco2-layouts
eco2-layouts: eco2-src $(ECO2_DIR)/wfec_ctrl/synth.v $(ECO2_CTRL)/final.gds $(ECO2_VIEWS) $(ECO2_DIR)/wfec/final.gds \
  runs/eco2_wfec_ctrl.png

# The cell share check of the ECO'd control with no spare named as taken,
# which must fail on the four wired spares
.PHONY: check-spares-taken-case
check-spares-taken-case: $(ECO2_CTRL)/final.def
	@echo "cell share check of the ECO'd control with no spare named as taken, which must fail:"
	@env $(call layout_env,wfec_ctrl) DEF=$< $(OPENROAD) -exit tests/checks/cell_shares.tcl \
	  > $(ECO2_CTRL)/check_cells_case.log 2>&1; \
	  grep -E '^(FAIL|cell share check)' $(ECO2_CTRL)/check_cells_case.log; \
	  grep -q '^FAIL spare_g$(ECO2_GROUP)_aoi21_0/Y drives eco2_crc_error_next' $(ECO2_CTRL)/check_cells_case.log \
	    && grep -q '^cell share check of wfec_ctrl: [0-9]* failures' $(ECO2_CTRL)/check_cells_case.log

# The ECO'd chip's GDS against release 1.4's: the top has no [frozen] table,
# since its layout is release 1.4's own, so this check shows that only
# control changed. Once also on a chip GDS with one shape of the top moved,
# which must fail.
.PHONY: check-chip-compare check-chip-compare-case

check-chip-compare: $(BUILD_DIR)/wfec/final.gds $(ECO2_DIR)/wfec/final.gds
	@$(KLAYOUT) -zz -r tests/checks/chip_compare.py -rd before_gds=$(BUILD_DIR)/wfec/final.gds \
	  -rd after_gds=$(ECO2_DIR)/wfec/final.gds -rd changed=wfec_ctrl > $(ECO2_DIR)/chip_compare.log 2>&1; \
	  status=$$?; cat $(ECO2_DIR)/chip_compare.log; \
	  grep -q '^chip compare: passed' $(ECO2_DIR)/chip_compare.log && test $$status -eq 0

check-chip-compare-case: $(BUILD_DIR)/wfec/final.gds $(ECO2_DIR)/wfec/final.gds
	@echo "chip compare with one shape of the top moved, which must fail:"
	@$(KLAYOUT) -zz -r tests/cases/chip_shape_moved.py -rd source=$(ECO2_DIR)/wfec/final.gds \
	  -rd out=$(ECO2_DIR)/chip_compare_case.gds -rd top=wfec
	@$(KLAYOUT) -zz -r tests/checks/chip_compare.py -rd before_gds=$(BUILD_DIR)/wfec/final.gds \
	  -rd after_gds=$(ECO2_DIR)/chip_compare_case.gds -rd changed=wfec_ctrl > $(ECO2_DIR)/chip_compare_case.log 2>&1; \
	  cat $(ECO2_DIR)/chip_compare_case.log; \
	  grep -q '^FAIL cell wfec differs' $(ECO2_DIR)/chip_compare_case.log \
	    && grep -q '^chip compare: [0-9]* failures' $(ECO2_DIR)/chip_compare_case.log

# The tap finder on release 1.4's netlist with the decode of 0x0004 broken,
# where it must find no net for that tap
.PHONY: check-eco2-taps-case
check-eco2-taps-case: $(BUILD_DIR)/wfec_ctrl/final.v $(BUILD_DIR)/wfec_ctrl/final.def
	@echo "tap finder with tests/cases/eco2_decode_broken.sed, which must fail:"
	@mkdir -p $(ECO2_CTRL)
	@sed -f tests/cases/eco2_decode_broken.sed $(BUILD_DIR)/wfec_ctrl/final.v > $(ECO2_CTRL)/taps_case.v
	@! cmp -s $(BUILD_DIR)/wfec_ctrl/final.v $(ECO2_CTRL)/taps_case.v
	@status=0; python3 flow/wfec_ctrl/eco2_taps.py $(ECO2_CTRL)/taps_case.v $(BUILD_DIR)/wfec_ctrl/final.def \
	  $(ECO2_CTRL)/taps_case.tcl --group $(ECO2_GROUP) $(foreach lib,$(TT_LIBS),--lib $(lib)) \
	  > $(ECO2_CTRL)/taps_case.log 2>&1 || status=$$?; \
	  cat $(ECO2_CTRL)/taps_case.log; \
	  test $$status -ne 0 && grep -q '^taps: no net of the netlist gives status_select_n' $(ECO2_CTRL)/taps_case.log
