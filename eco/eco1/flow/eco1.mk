# ECO 1 (COUNTER_CLEAR): the patched sources, their synthesis, and the ECO of
# control's routed database of release 1.1. Release 1.3's top places this
# control.

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch

# The frozen sources with the ECO's patches applied, in a copy under build/
# that is made again whenever a source or a patch changes
ECO1_SOURCES := $(wildcard rtl/*.v rtl/*.vh model/*.sv tb/*.sv tb/*.f tb/models/*.v) constraints/wfec_ctrl.sdc constraints/wfec.sdc

.PHONY: eco1-src eco1-patches
eco1-src: eco1-patches $(ECO1_SRC)/manifest

# Every patch must be there, also where an earlier copy stands
eco1-patches:
	@for p in $(ECO1_PATCHES); do test -f $$p || { echo "eco1: $$p is missing"; exit 1; }; done

# The manifest lists every patched file by its hash, so that what reads the
# copy is made again only when the copy's content changes
$(ECO1_SRC)/manifest: $(call sums,$(ECO1_SOURCES) $(ECO1_PATCHES))
	@echo "eco1: patched sources"
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cp -r rtl model tb constraints $(ECO1_SRC).new/
	@for p in $(ECO1_PATCHES); do \
	  (cd $(ECO1_SRC).new && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/$$p) \
	    || { echo "eco1: $$p does not apply"; exit 1; }; \
	done
	@(cd $(ECO1_SRC).new && find rtl model tb constraints -type f | sort | xargs sha256sum) > $(ECO1_SRC).new/manifest.new
	@if [ -f $@ ] && cmp -s $(ECO1_SRC).new/manifest.new $@; then rm -rf $(ECO1_SRC).new; touch $@; \
	else rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC) && mv $(ECO1_SRC)/manifest.new $@; fi

# Bench, coverage and mutants of the ECO'd control run on the patched copy
function-wfec_ctrl_eco1: eco1-src

# The patched control, synthesised by the project's script from the copy
$(ECO1_DIR)/wfec_ctrl/synth.v: $(call sums,$(ECO1_SRC)/manifest $(SYNTH_SCRIPT)) | eco1-patches
	@echo "eco1: synthesis of wfec_ctrl"
	@mkdir -p $(@D)
	@cd $(ECO1_SRC) && env SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) wfec_ctrl $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/synth_counts.rpt

# The layout's netlist with the changed cones from the new synthesis: the
# 320 counter flops' data pins and the enables of the counters' two clock
# gates, the 322 points that differ between the patched RTL and release 1.1
ECO1_CTRL    := $(ECO1_DIR)/wfec_ctrl
ECO1_ENDPOINTS := 'u_regs.g_counter[*].value[*]$$_SDFF_PP0_:D' 'u_regs.u_traffic_gate.u_cell:ENA' \
  'u_regs.u_event_gate.u_cell:ENA'

$(ECO1_CTRL)/target.v: $(call sums,$(ECO1_CTRL)/synth.v $(BUILD_DIR)/wfec_ctrl/final.v flow/common/eco_cones.py)
	@echo "eco1: cones of the changed registers"
	@python3 flow/common/eco_cones.py --new $(ECO1_CTRL)/synth.v --old $(BUILD_DIR)/wfec_ctrl/final.v \
	  $(foreach lef,$(SC_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach e,$(ECO1_ENDPOINTS),--endpoint $(e)) \
	  --prefix eco1_ --out $@ --report $(ECO1_CTRL)/cones.txt

# The ECO's project view: the project's scripts, with build/wfec_ctrl the
# ECO's folder, so that the layout scripts write there and nowhere else
ECO1_LAYOUT := $(ECO1_DIR)/layout

$(ECO1_LAYOUT)/.made:
	@mkdir -p $(ECO1_LAYOUT)/build $(ECO1_CTRL)
	@for d in flow tools constraints; do ln -sfn $(CURDIR)/$$d $(ECO1_LAYOUT)/$$d; done
	@ln -sfn $(abspath $(ECO1_CTRL)) $(ECO1_LAYOUT)/build/wfec_ctrl
	@touch $@

ECO1_THREADS := 8
eco1_env = $(call backend_env,wfec_ctrl) THREADS=$(ECO1_THREADS)

# The ECO stage on the routed database, then the release's finish stage
$(ECO1_CTRL)/eco.odb: $(call sums,$(ECO1_CTRL)/target.v $(BUILD_DIR)/wfec_ctrl/final.odb \
    flow/wfec_ctrl/eco1.tcl tools/pnr_eco_hooks.tcl $(BACKEND_COMMON) flow/wfec_ctrl/settings.tcl \
    constraints/wfec_ctrl.sdc) | $(ECO1_LAYOUT)/.made
	@echo "eco1: layout of wfec_ctrl"
	@cd $(ECO1_LAYOUT) && env $(eco1_env) ECO_START=$(abspath $(BUILD_DIR)/wfec_ctrl/final.odb) \
	  ECO_NETLIST=$(abspath $(ECO1_CTRL)/target.v) $(PNR_RUN) flow/wfec_ctrl/eco1.tcl \
	  > $(abspath $(ECO1_CTRL))/eco1.log 2>&1 || { tail -20 $(abspath $(ECO1_CTRL))/eco1.log; exit 1; }

$(ECO1_CTRL)/final.odb $(ECO1_CTRL)/final.def $(ECO1_CTRL)/final.v $(ECO1_CTRL)/final.spef &: \
    $(call sums,$(ECO1_CTRL)/eco.odb flow/wfec_ctrl/finish.tcl $(BACKEND_COMMON) \
    flow/wfec_ctrl/settings.tcl constraints/wfec_ctrl.sdc) | $(ECO1_LAYOUT)/.made
	@echo "eco1: finish of wfec_ctrl"
	@cd $(ECO1_LAYOUT) && env $(eco1_env) $(PNR_RUN) flow/wfec_ctrl/finish.tcl \
	  > $(abspath $(ECO1_CTRL))/finish.log 2>&1 || { tail -20 $(abspath $(ECO1_CTRL))/finish.log; exit 1; }

.PHONY: eco1
eco1: $(ECO1_CTRL)/final.odb

# Views of the ECO'd control, one corner a run, by the release's script
ECO1_VIEWS := $(ECO1_CTRL)/wfec_ctrl.lef $(foreach c,ss ff tt,$(ECO1_CTRL)/wfec_ctrl_$(c).lib)

$(ECO1_VIEWS) &: $(call sums,$(ECO1_CTRL)/final.odb $(ECO1_CTRL)/final.spef flow/common/abstract.tcl \
    flow/wfec_ctrl/settings.tcl constraints/wfec_ctrl.sdc) | $(ECO1_LAYOUT)/.made
	@echo "eco1: views of wfec_ctrl"
	@for corner in ss ff tt; do \
	  (cd $(ECO1_LAYOUT) && env $(eco1_env) CORNER=$$corner $(PNR_RUN) flow/common/abstract.tcl) \
	    > $(ECO1_CTRL)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_CTRL)/abstract_$$corner.log; exit 1; }; \
	done

# GDS of the ECO'd control
$(ECO1_CTRL)/final.gds: $(call sums,$(ECO1_CTRL)/final.def flow/common/merge_gds.py)
	@echo "eco1: gds of wfec_ctrl"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd design=$(ECO1_CTRL)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=wfec_ctrl -rd out=$@ -rd empty='^fakeram' \
	  > $(ECO1_CTRL)/gds.log 2>&1 || { tail -20 $(ECO1_CTRL)/gds.log; exit 1; }

.PHONY: eco1-layouts
eco1-layouts: $(ECO1_CTRL)/final.gds $(ECO1_VIEWS) runs/eco1_wfec_ctrl.png

# Picture of the ECO'd control with the ECO's cells and nets highlighted
runs/eco1_wfec_ctrl.png: $(ECO1_CTRL)/final.def flow/common/picture.tcl
	@echo "eco1: picture of wfec_ctrl"
	@env $(call layout_env,wfec_ctrl) DEF=$< PICTURE=$@ HIGHLIGHT='eco1*' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(ECO1_CTRL)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_CTRL)/picture.log; exit 1; }
	@test -s $@

# COUNTER_CLEAR bench of the register file, on the patched copy, and on
# release 1.1's register file, which has no clear, where it must fail with
# mismatches and not in its build
.PHONY: unit-eco1 check-unit-eco1-case

unit-eco1: eco1-src
	@BUILD_DIR=$(BUILD_DIR)/unit/eco1_regs sh tests/unit/eco1_regs/run.sh $(ECO1_SRC)/rtl

ECO1_UNIT_CASE := $(BUILD_DIR)/unit/eco1_regs_case

check-unit-eco1-case:
	@echo "register bench on rtl/, which must fail:"
	@mkdir -p $(ECO1_UNIT_CASE)
	@status=0; BUILD_DIR=$(ECO1_UNIT_CASE) sh tests/unit/eco1_regs/run.sh rtl \
	  > $(ECO1_UNIT_CASE).log 2>&1 || status=$$?; \
	  tail -5 $(ECO1_UNIT_CASE).log; \
	  test $$status -ne 0 && grep -q '^MISMATCH cycle' $(ECO1_UNIT_CASE).log
