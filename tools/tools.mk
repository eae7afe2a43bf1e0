# Tool names, fixed options and platform files, included by the project's Makefile

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

# Commands of the place-and-route tool beyond OpenROAD's, which the layout
# scripts call by neutral names
PNR_HOOKS := tools/pnr_hooks.tcl

# Runs share the machine, so every tool gets the same pinned thread count
THREADS ?= 4

LEVELS     := wfec_slice wfec_ctrl wfec
PARTITIONS := wfec_slice wfec_ctrl

BUILD_DIR := build

# Platform
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
GDS_DIR      := $(PLATFORM_DIR)/gds
VT_FLAVOURS  := RVT LVT SLVT

# Standard-cell Liberty by corner, RVT first because the first file sets the units
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

# SRAM macros, typical views only
MACROS     := fakeram_256x128 fakeram7_256x34 fakeram7_64x28
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of synthesis. The fractional drives (HB delay cells among
# them) follow the platform's own list. DFFHQx4, the falling-edge DFFLQx4,
# the set/reset flop and the latches have no scan twin. Scan flops come only
# from scan insertion. Clock gates are not barred, because synthesis infers
# none unless asked and the RTL instantiates its own.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Delay cells that the fractional-drive pattern above bars. Hold repair in
# the layout may free them, since plain buffers cost more area per ps.
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Partition timing views and abstracts, written by the layout flow
view_lib = $(BUILD_DIR)/$(1)/$(1)_$(2).lib
view_lef = $(BUILD_DIR)/$(1)/$(1).lef

# Synthesis of one level
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = env SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
                SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
                $(SYNTH) $(SYNTH_SCRIPT)

# Equivalence of one level's netlist against its RTL
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_RUN     = env SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
                EQUIV_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
                sh $(EQUIV_SCRIPT)

RTL_FILES := $(wildcard rtl/*.v rtl/*.vh)

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/synth.v

$(BUILD_DIR)/%/synth.v: $(RTL_FILES) constraints/%.sdc $(SYNTH_SCRIPT)
	@echo "synthesis: $*"
	@mkdir -p $(@D)
	@$(SYNTH_RUN) $* > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.rpt

# The top maps its partitions through their views once they exist
$(BUILD_DIR)/wfec/synth.v: $(wildcard $(foreach p,$(PARTITIONS),$(call view_lib,$(p),ss)))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD_DIR)/%/synth.v
	@$(EQUIV_RUN) $*
