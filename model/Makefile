# Murphi models of the slot protocol and the depth loop

MODEL := $(CURDIR)
BUILD := $(abspath $(CURDIR)/../build/model)

RUMUR := rumur
RUMURFLAGS := --threads 2 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
TIMEOUT := 300

models := slot depth16 depth4
variants := slot_drain_contract slot_no_entry_check slot_no_snapshot slot_no_entry_wait \
            depth16_forward3 depth4_forward3 \
            depth16_drain4 depth4_drain5 depth16_clear_flags

# source and constants of each run
source = $(if $(filter slot%,$1),slot.m,depth.m)
settings_slot :=
settings_depth16 := SAMPLES=16
settings_depth4 := SAMPLES=4
settings_slot_drain_contract := ENTRY_CHECK=false DRAIN_CONTRACT=true
settings_slot_no_entry_check := ENTRY_CHECK=false
settings_slot_no_snapshot := SNAPSHOT=false
settings_slot_no_entry_wait := WAIT_ON_ENTRY=false
settings_depth16_forward3 := SAMPLES=16 FORWARD_DEPTH=3
settings_depth4_forward3 := SAMPLES=4 FORWARD_DEPTH=3
settings_depth16_drain4 := SAMPLES=16 DRAIN_WAIT=4
settings_depth4_drain5 := SAMPLES=4 DRAIN_WAIT=5
settings_depth16_clear_flags := SAMPLES=16 CLEAR_FLAGS_ON_APPLY=true

# error each variant must report; two threads may meet either of two errors first
expect_slot_drain_contract := deadlock
expect_slot_no_entry_check := fetch returned another generation
expect_slot_no_snapshot := deadlock
expect_slot_no_entry_wait := fetch returned another generation
expect_depth16_forward3 := drained row differs from the reference
expect_depth4_forward3 := drained row differs from the reference
expect_depth16_drain4 := drain read a row before its last write\|write into a buffer that is not drawing
expect_depth4_drain5 := drain read a row before its last write\|write into a buffer that is not drawing
expect_depth16_clear_flags := drained clear depth differs from the reference

.PHONY: all variants clean
.SECONDARY:

all: $(foreach m,$(models),$(BUILD)/$(m).pass)

variants: $(foreach v,$(variants),$(BUILD)/$(v).fail)

$(BUILD):
	mkdir -p $@

# Each setting must match one constant line, so a renamed constant stops
# the build instead of checking the unchanged model.
$(BUILD)/%.m: $(MODEL)/slot.m $(MODEL)/depth.m $(MODEL)/Makefile | $(BUILD)
	cp $(MODEL)/$(call source,$*) $@.tmp
	for setting in $(settings_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	cd $(BUILD) && timeout $(TIMEOUT) ./$* > $*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: no result within $(TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	    sed -n '/error trace for/,+2p' $*.log; echo "$*: failed, see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: pass, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	touch $@

$(BUILD)/%.fail: $(BUILD)/%
	rm -f $@
	cd $(BUILD) && timeout $(TIMEOUT) ./$* > $*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$(expect_$*)" $*.log; then \
	    echo "$*: expected the error '$(expect_$*)', exit status $$status"; exit 1; fi
	@echo "$*: fails as expected, $$(sed -n '/error trace for/{n;n;p}' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	touch $@

clean:
	rm -rf $(BUILD)
