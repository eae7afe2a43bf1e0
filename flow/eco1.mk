# ECO 1 (COUNTER_CLEAR): the patched sources, their synthesis, and the ECO of
# control's routed database of release 1.1

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch

# The frozen sources with the ECO's patches applied, in a copy under build/
# that is made again whenever a source or a patch changes
ECO1_SOURCES := $(wildcard rtl/*.v rtl/*.vh model/*.sv tb/*.sv tb/*.f tb/models/*.v) constraints/wfec_ctrl.sdc constraints/wfec.sdc

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(ECO1_SOURCES) $(wildcard $(ECO1_PATCHES))
	@echo "eco1: patched sources"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb constraints $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	  test -f $$p || continue; \
	  (cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$$p) || exit 1; \
	done
	@touch $@

# The patched control, synthesised by the project's script from the copy
$(ECO1_DIR)/wfec_ctrl/synth.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT)
	@echo "eco1: synthesis of wfec_ctrl"
	@mkdir -p $(@D)
	@cd $(ECO1_SRC) && env SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) wfec_ctrl $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/synth_counts.rpt
