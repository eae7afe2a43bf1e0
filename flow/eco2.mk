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
