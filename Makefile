# Shebelle-CVE build: platform, synthesis, layout flow, equivalence and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

LEVELS := cve_cascade cve_top
BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM := $(BUILD)/platform
LIBERTY := $(PLATFORM)/lib/merged

include tools/tools.mk

.PHONY: all platform synth equiv model early check check-macro clean FORCE
all: synth

# Content stamps: a stage reruns only when the checksum of its inputs changes.
# Inputs that are built themselves are made first, through needs_STAGE.
$(STAMPS)/%.sum: FORCE $$(needs_$$*)
	@scripts/stamp $@ $(inputs_$*)

# Technology
inputs_platform := tech/setup_platform.sh
platform: $(PLATFORM)/ready
$(PLATFORM)/ready: $(STAMPS)/platform.sum
	tech/setup_platform.sh $(PLATFORM)
	touch $@

# Synthesis settings
RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_HEADERS := $(wildcard rtl/*.vh rtl/*.svh)
SETUP_CORNER := SS
SYNTH_VT ?= LVT SLVT
SYNTH_THREADS ?= 4
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* fakeregfile_128x64 *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(LIBERTY)/asap7sc7p5t_$(vt)_$(SETUP_CORNER).lib)
SYNTH_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(LIBERTY)/fakeram_256x128.lib $(LIBERTY)/fakeregfile_64x64.lib
# Layout adds cells of any flavour (RVT taps, for one), so equivalence reads all three
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(LIBERTY)/asap7sc7p5t_$(vt)_$(SETUP_CORNER).lib)
synth_settings = $(SYNTH_VT) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(CASCADE_LIB)

# The top sees the partition as a black box, timed by its Liberty view once the layout has written one
CASCADE_LIB ?=
blackbox_cve_cascade :=
blackbox_cve_top := cve_cascade
view_libs_cve_cascade :=
view_libs_cve_top = $(CASCADE_LIB)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)

# Layout flow stages
-include flow/flow.mk

# Equivalence takes the last netlist of the flow; flow/flow.mk points these further, and
# sets the scan word to stitched once the chains are in
equiv: $(foreach level,$(LEVELS),$(BUILD)/equiv/$(level).pass)
equiv_settings = $(SYNTH_VT) $(SYNTH_THREADS) $(EQUIV_BUDGET_S)

# Constraints and taps before routing; flow/flow.mk may name the placed DEF instead
early: $(foreach level,$(LEVELS),early-$(level))

# Per level
define level_rules
needs_synth-$(1) = $(PLATFORM)/ready $(view_libs_$(1))
inputs_synth-$(1) = $(RTL) $(RTL_HEADERS) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk \
	$(PLATFORM)/ready $(view_libs_$(1)) <(echo '$(synth_settings)')

$(BUILD)/$(1)/synth/netlist.done: $(STAMPS)/synth-$(1).sum
	rm -rf $$(@D)
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(view_libs_$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=rtl \
	SYNTH_BLACKBOX="$(blackbox_$(1))" SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/$(1).func.sdc \
	$(call synth_cmd,$$(@D)) > $$(@D)/synth.log 2>&1
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/
	touch $$@

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/netlist.done ;

equiv_netlist_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
equiv_scan_$(1) ?= unstitched
needs_equiv-$(1) = $$(equiv_netlist_$(1)) $(BUILD)/$(1)/synth/netlist.done
inputs_equiv-$(1) = $(RTL) $(RTL_HEADERS) $$(equiv_netlist_$(1)) $(BUILD)/$(1)/synth/netlist.done \
	$(EQUIV_CMD) tools/tools.mk <(echo '$$(equiv_scan_$(1)) $(equiv_settings)')

$(BUILD)/equiv/$(1).pass: $(STAMPS)/equiv-$(1).sum
	rm -f $$@
	mkdir -p $(BUILD)/equiv
	EQUIV_LEVEL=$(1) EQUIV_NETLIST=$$(equiv_netlist_$(1)) EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
	EQUIV_SCAN=$$(equiv_scan_$(1)) EQUIV_BLACKBOX="$(blackbox_$(1))" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(MACRO_LIBS)" EQUIV_RTL="$(RTL)" EQUIV_INCLUDE=rtl \
	EQUIV_THREADS=$(SYNTH_THREADS) $(EQUIV_CMD) $(BUILD)/equiv/$(1)
	touch $$@

early_input_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
early-$(1): $$(early_input_$(1))
	@test -f signoff/$(1).toml || { echo "early: signoff/$(1).toml is missing" >&2; exit 1; }
	signoff run signoff/$(1).toml --early $$(early_input_$(1)) --out $(BUILD)/signoff/$(1).early

check-signoff-$(1):
	@test -f signoff/$(1).toml || { echo "check: signoff/$(1).toml is missing" >&2; exit 1; }
	signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(1).function -j 4
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Reference models
model:
	$(MAKE) -C model

# Checks run on every landing; flow/flow.mk adds its own stages to CHECK_TARGETS
check-macro: synth $(foreach level,$(LEVELS),$(equiv_netlist_$(level)))
	scripts/check_withdrawn_macro.sh $(BUILD)

# The same check must fail on a netlist that names the withdrawn macro. The
# name comes first in a netlist of full size, where a reader that stops at
# the first match ends the pipe early.
check-macro-bad:
	rm -rf $(BUILD)/check_bad_macro
	mkdir -p $(BUILD)/check_bad_macro/cve_cascade $(BUILD)/check_bad_macro/cve_top
	{ printf 'module cve_cascade;\n  fakeregfile_128x64 u_ram ();\n'; \
		seq 1 400000 | sed 's/.*/  BUFx2_ASAP7_75t_L u_buffer_& ();/'; printf 'endmodule\n'; } \
		> $(BUILD)/check_bad_macro/cve_cascade/bad.v
	printf 'module cve_top;\nendmodule\n' > $(BUILD)/check_bad_macro/cve_top/clean.v
	if scripts/check_withdrawn_macro.sh $(BUILD)/check_bad_macro 2> $(BUILD)/check_bad_macro/log; then \
		echo "check-macro-bad: the check passed a netlist that names the withdrawn macro" >&2; exit 1; \
	fi
	grep -q "bad.v names fakeregfile_128x64" $(BUILD)/check_bad_macro/log
	@echo "check-macro-bad: the check failed on the bad netlist, as it must"

CHECK_TARGETS += $(foreach level,$(LEVELS),check-signoff-$(level)) check-macro check-macro-bad early equiv

# The top's extra runs built with SAMPLES = 16; coverage is the check that runs them
check-samples16-cve_top:
	signoff run signoff/cve_top.toml --only coverage -D extra_samples=16 --out $(BUILD)/signoff/cve_top.samples16 -j 4

CHECK_TARGETS += check-samples16-cve_top

# The project's own checks of what the sign-off does not measure
include scripts/checks.mk

# The flow's gate on each level's last database: constraints, macros, supplies, routing, slack
include scripts/gate.mk

# Flat timing and the clock through the hierarchy. A landing times the flow's
# finished netlists and extraction; make signoff times the sign-off's own.
HIER_SOURCE ?= flow
include scripts/hierarchy.mk
CHECK_TARGETS += $(HIER_TARGETS)
include scripts/handoff.mk

check: $(CHECK_TARGETS)

# Whole sign-off of both levels and the own checks on its results
include scripts/signoff.mk

# Small pictures of the placed levels for the documents
images: pictures $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level)_routed.png)
	mkdir -p doc/images
	convert $(BUILD)/cve_top/cve_top.png -resize 600x -colors 64 doc/images/cve_top_placed.png
	convert $(BUILD)/cve_cascade/cve_cascade.png -resize 400x -colors 64 doc/images/cve_cascade_placed.png
	convert $(BUILD)/cve_top/cve_top_routed.png -resize 600x -colors 64 doc/images/cve_top_routed.png
	convert $(BUILD)/cve_cascade/cve_cascade_routed.png -resize 400x -colors 64 doc/images/cve_cascade_routed.png

# The test command of the README: every check of a landing, from a clean checkout
ci:
	$(MAKE) -j3 check

clean:
	rm -rf $(PLATFORM) $(STAMPS) $(BUILD)/equiv $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:
