# Protocol models, checked with rumur

RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= $(abspath ../../build/model)

MODELS := messages control_pipeline

# The control pipeline branches on every input in every cycle, so it is
# checked to a depth of cycles from reset rather than to its last state.
DEPTH_control_pipeline := --bound 20

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --set-capacity 1073741824 \
	  $(DEPTH_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on any error, an uncovered case, or the time limit.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(LIMIT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A3 "error trace for" $@.run; grep "not hit" $@.run; \
	  echo "$*: FAIL, see $@.run"; exit 1; fi; \
	mv $@.run $@; \
	echo "$*: PASS, $$(grep -E 'states, .* rules fired' $@ | tr -s ' \t' ' ')"

clean:
	rm -rf $(BUILD)
