# Hand-off files of every level: GDS, abstract, timing views, netlist, parasitics and constraints

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_MODES   := func shift

# Views of the top
# Written as the partitions' are, from the finished database with the
# partitions' own views loaded, one corner a run. The abstract comes with the
# slow corner.
TOP_VIEW_FILES := $(call view_lef,wfec) $(foreach corner,$(HANDOFF_CORNERS),$(call view_lib,wfec,$(corner)))

$(TOP_VIEW_FILES) &: $(call sums,$(BUILD_DIR)/wfec/final.odb $(BUILD_DIR)/wfec/final.spef \
    flow/common/abstract.tcl flow/wfec/settings.tcl constraints/wfec.sdc \
    $(foreach p,$(PARTITIONS),$(call chip_lef,$(p)) $(foreach corner,$(HANDOFF_CORNERS),$(call chip_lib,$(p),$(corner)))))
	@echo "layout: wfec views"
	@for corner in $(HANDOFF_CORNERS); do \
	  (env $(call layout_env,wfec) CORNER=$$corner $(PNR_RUN) flow/common/abstract.tcl) \
	    > $(BUILD_DIR)/wfec/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/wfec/abstract_$$corner.log; exit 1; }; \
	done

# Files of one level
# The top's netlist carries its partitions' netlists after its own, so that
# it links as one hierarchy. The kit's extraction rules hold a single RC
# corner, so each corner's SPEF is the same extraction under the corner's
# name. Each mode's SDC is the level's own with the mode set ahead of it,
# which is how sign-off reads it.
level_netlists = $(call chip_dir,$(1))/final.v $(if $(filter wfec,$(1)),$(foreach p,$(PARTITIONS),$(call chip_dir,$(p))/final.v))

define handoff_level
$(HANDOFF_DIR)/$(1).gds: $(call chip_dir,$(1))/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF_DIR)/$(1).lef: $(call chip_lef,$(1))
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF_DIR)/$(1).v: $(call level_netlists,$(1))
	@mkdir -p $$(@D)
	@cat $$^ > $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)_$(corner).lib: $(call chip_lib,$(1),$(corner))
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)_$(corner).spef: $(call chip_dir,$(1))/final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)_$(mode).sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	@{ echo "# constraints/$(1).sdc in the $(mode) mode"; echo "set ::SIGNOFF_MODE $(mode)"; cat $$<; } > $$@
)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

$(HANDOFF_DIR)/README.rst: $(HANDOFF_FILES) flow/common/handoff_readme.tcl flow/common/handoff_files.tcl
	@echo "hand-off: $(HANDOFF_DIR)"
	@tclsh flow/common/handoff_readme.tcl $(HANDOFF_DIR) $(LEVELS) > $@.new && mv $@.new $@

.PHONY: handoff

handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/README.rst
