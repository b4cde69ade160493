# Flat timing and the clock through the hierarchy: the top's netlist linked
# with the partition's, with each level's parasitics, timed one mode and
# corner a session (scripts/flat_timing.tcl, scripts/clock_hierarchy.tcl).
# Each has a broken case, which passes only when the check fails on it with
# the expected message. The sessions are independent, so make -j runs them
# side by side.
#
# Keys in signoff/pending: cve_engine-flat-setup-MODE-CORNER and
# cve_engine-flat-hold-MODE-CORNER, for MODE func or shift and CORNER SS or
# FF, and cve_engine-clock-CHECK, for CHECK insertion, partition-pin,
# partition-insertion, skew, partition-skew, top-skew or port-registers.
# Nets without parasitics and clock sinks without an arrival always fail.

HIER_DIR := $(BUILD)/hier
HIER_THREADS := 4
HIER_TIMEOUT_S ?= 900
HIER_PENDING ?= signoff/pending
# The timer comes from tools/tools.mk; OpenSTA takes the same script and
# command line (make HIER_TIMER=sta). On the same inputs the router's timer
# reads clock arrivals within 1 ps of OpenSTA's, but some paths slower, up
# to 15 ps between registers and 25 ps at ports; tools/tools.mk says why.
HIER_TIMER ?= sta
hier_run = timeout $(HIER_TIMEOUT_S) $(HIER_TIMER) -threads $(HIER_THREADS) -no_splash -exit

# Inputs: the sign-off's own layout and extraction of each level by default,
# or the flow's finished netlist and SPEF with HIER_SOURCE=flow. The folders
# can point elsewhere, for example HIER_TOP_DIR=build/be_dev/so_top. ASAP7
# has one extraction rule set, so the flow's single SPEF serves both corners.
HIER_SOURCE ?= signoff
# On the flow's extraction the clock check keeps the allowances that the
# flow holds for the sign-off's (eco_early_allowance and eco_late_allowance
# in flow/config/cve_top.tcl); a missing value fails the check.
ifeq ($(HIER_SOURCE),flow)
HIER_TOP_DIR ?= $(BUILD)/cve_top
HIER_PARTITION_DIR ?= $(BUILD)/cve_cascade
hier_netlist = $(1)/7_final.v
hier_spef = $(1)/7_final.spef
hier_inputs = $(foreach dir,$(HIER_TOP_DIR) $(HIER_PARTITION_DIR),$(dir)/7_final.v $(dir)/7_final.spef)
hier_allowance = $(or $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/config/cve_top.tcl),missing)
hier_allowances = HIER_EARLY_ALLOWANCE=$(call hier_allowance,eco_early_allowance) \
	HIER_LATE_ALLOWANCE=$(call hier_allowance,eco_late_allowance)
else
HIER_TOP_DIR ?= $(BUILD)/signoff/cve_top
HIER_PARTITION_DIR ?= $(BUILD)/signoff/cve_cascade
hier_netlist = $(1)/layout/final.v
hier_spef = $(1)/parasitics/$(2).spef
hier_inputs =
endif

# Liberty of one corner, as run-time copies. The clock gate's fall arc loses
# its 'when' condition, because OpenSTA passes no clock edge through a gate
# whose ENA or SE is held at 1 while the condition stands; the sign-off
# reads the gate the same way.
HIER_LIBERTY_DIR := $(HIER_DIR)/liberty
hier_liberty = $(foreach vt,LVT RVT SLVT,$(HIER_LIBERTY_DIR)/asap7sc7p5t_$(vt)_$(1).lib) \
	$(HIER_LIBERTY_DIR)/fakeram_256x128.lib $(HIER_LIBERTY_DIR)/fakeregfile_64x64.lib

clock_gate_liberty = awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && last ~ /timing_type : combinational_fall;/ { last = $$0; next } \
	{ print; last = $$0 }' $(1) > $(2)

$(HIER_LIBERTY_DIR)/%.lib: $(PLATFORM)/ready
	@mkdir -p $(@D)
	$(call clock_gate_liberty,$(LIBERTY)/$*.lib,$@.part)
	mv $@.part $@

# $(1) mode, $(2) corner, $(3) work folder, $(4) pending list, $(5) SDC files
hier_env = HIER_DESIGN=cve_engine HIER_TOP=cve_top HIER_PARTITION=cve_cascade HIER_MODE=$(1) HIER_CORNER=$(2) \
	HIER_MACROS="fakeram_256x128 fakeregfile_64x64" \
	HIER_LIBERTY="$(call hier_liberty,$(2))" HIER_SDC="$(5)" \
	HIER_TOP_NETLIST=$(call hier_netlist,$(HIER_TOP_DIR)) HIER_PARTITION_NETLIST=$(call hier_netlist,$(HIER_PARTITION_DIR)) \
	HIER_TOP_SPEF=$(call hier_spef,$(HIER_TOP_DIR),$(2)) HIER_PARTITION_SPEF=$(call hier_spef,$(HIER_PARTITION_DIR),$(2)) \
	HIER_WORK=$(3) HIER_PENDING=$(4) $(hier_allowances)

# Flat timing: setup and hold in both modes, at SS and at FF, one target
# each (check-flat-timing-func-SS and so on)
HIER_MODES := func shift
HIER_CORNERS := SS FF
HIER_FLAT_RUNS := $(foreach mode,$(HIER_MODES),$(foreach corner,$(HIER_CORNERS),$(mode)-$(corner)))
HIER_FLAT_TARGETS := $(addprefix check-flat-timing-,$(HIER_FLAT_RUNS))

HIER_TARGETS := check-flat-timing check-flat-timing-bad check-clock-hierarchy check-clock-hierarchy-bad
.PHONY: $(HIER_TARGETS) $(HIER_FLAT_TARGETS)
hier_needs = $(call hier_liberty,SS) $(call hier_liberty,FF) $(hier_inputs)

flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))
$(HIER_FLAT_TARGETS): check-flat-timing-%: scripts/flat_timing.tcl $(hier_needs) \
		constraints/cve_top.func.sdc constraints/cve_top.shift.sdc
	@work=$(HIER_DIR)/flat/$*; log=$$work.log; rm -rf $$work; mkdir -p $$work; start=$$(date +%s); \
	$(call hier_env,$(flat_mode),$(flat_corner),$$work,$(HIER_PENDING),constraints/cve_top.$(flat_mode).sdc) \
		$(hier_run) scripts/flat_timing.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^flat_timing" $$log || true; \
	echo "check-flat-timing: $(flat_mode) $(flat_corner) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "^flat_timing PASS cve_engine $(flat_mode) $(flat_corner)" $$log; then \
		grep -q "^flat_timing FAIL" $$log || tail -5 $$log; \
		echo "check-flat-timing FAIL: $(flat_mode) $(flat_corner) failed (exit $$status), see $$log"; \
		exit 1; \
	fi

# Reached only when every mode and corner has passed
check-flat-timing: $(HIER_FLAT_TARGETS)
	@echo "check-flat-timing PASS: $(HIER_FLAT_RUNS)"

# The broken case cuts the clock period from 740 to 700 ps in a copy of the
# functional SDC and times it at SS. Its pending list holds a row that names
# no check. Hold may fail too at 700 ps (a pclk register's scan input read
# -12.8 ps), so only setup is required in the verdict.
HIER_FLAT_BAD := $(HIER_DIR)/flat_bad
check-flat-timing-bad: scripts/flat_timing.tcl $(call hier_liberty,SS) $(hier_inputs) constraints/cve_top.func.sdc \
		tests/cases/flat_timing_bad.pending
	@rm -rf $(HIER_FLAT_BAD)
	@mkdir -p $(HIER_FLAT_BAD)
	@sed 's/^create_clock -name clk -period 740 /create_clock -name clk -period 700 /' constraints/cve_top.func.sdc \
		> $(HIER_FLAT_BAD)/cve_top.func.sdc
	@grep -q "^create_clock -name clk -period 700 " $(HIER_FLAT_BAD)/cve_top.func.sdc \
		|| { echo "check-flat-timing-bad FAIL: the SDC's clock line was not found"; exit 1; }
	@log=$(HIER_FLAT_BAD)/flat.log; \
	$(call hier_env,func,SS,$(HIER_FLAT_BAD),tests/cases/flat_timing_bad.pending,$(HIER_FLAT_BAD)/cve_top.func.sdc) \
		$(hier_run) scripts/flat_timing.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^flat_timing" $$log | grep -v " boundary: " || true; \
	if [ $$status -ne 0 ] && grep -q "^flat_timing FAIL cve_engine func SS: setup" $$log \
		&& grep -q "^flat_timing cve_engine func SS setup: worst setup slack -" $$log \
		&& grep -q "^flat_timing warning: signoff/pending lists cve_engine-flat-setup-func-TT, which names no check" $$log; then \
		echo "check-flat-timing-bad PASS: the check failed on the clock cut to 700 ps, as it must"; \
	else \
		tail -5 $$log; \
		echo "check-flat-timing-bad FAIL: the check did not fail as it must on the clock cut to 700 ps (exit $$status)"; \
		exit 1; \
	fi

# Clock insertion and skew through the hierarchy, functional mode at SS
check-clock-hierarchy: scripts/clock_hierarchy.tcl scripts/flat_timing.tcl $(call hier_liberty,SS) $(hier_inputs) \
		constraints/cve_top.func.sdc
	@work=$(HIER_DIR)/clock; log=$$work.log; mkdir -p $$work; start=$$(date +%s); \
	$(call hier_env,func,SS,$$work,$(HIER_PENDING),constraints/cve_top.func.sdc) \
		$(hier_run) scripts/clock_hierarchy.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^clock_hierarchy" $$log || true; \
	echo "check-clock-hierarchy: took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "^clock_hierarchy PASS cve_engine" $$log; then \
		grep -q "^clock_hierarchy FAIL" $$log || tail -5 $$log; \
		echo "check-clock-hierarchy FAIL (exit $$status), see $$log"; exit 1; \
	fi
	@echo "check-clock-hierarchy PASS"

# The broken case puts twelve buffers between the top's tree and the clock
# pin of u_cascade2, in a copy of the top's netlist
# (tests/cases/clock_hierarchy_bad.tcl). The chain's nets have no
# parasitics, which this check does not judge. Its pending list holds a row
# of the top's own skew, which passes and must be called stale.
HIER_CLOCK_BAD := $(HIER_DIR)/clock_bad
check-clock-hierarchy-bad: scripts/clock_hierarchy.tcl scripts/flat_timing.tcl tests/cases/clock_hierarchy_bad.tcl \
		tests/cases/clock_hierarchy_bad.pending $(call hier_liberty,SS) $(hier_inputs) constraints/cve_top.func.sdc
	@rm -rf $(HIER_CLOCK_BAD)
	@mkdir -p $(HIER_CLOCK_BAD)
	@tclsh tests/cases/clock_hierarchy_bad.tcl $(call hier_netlist,$(HIER_TOP_DIR)) u_cascade2 12 \
		$(HIER_CLOCK_BAD)/cve_top.v > $(HIER_CLOCK_BAD)/break.log 2>&1 \
		|| { cat $(HIER_CLOCK_BAD)/break.log; echo "check-clock-hierarchy-bad FAIL: the broken netlist was not written"; exit 1; }
	@log=$(HIER_CLOCK_BAD)/clock.log; \
	$(call hier_env,func,SS,$(HIER_CLOCK_BAD),tests/cases/clock_hierarchy_bad.pending,constraints/cve_top.func.sdc) \
		HIER_TOP_NETLIST=$(HIER_CLOCK_BAD)/cve_top.v \
		$(hier_run) scripts/clock_hierarchy.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^clock_hierarchy" $$log || true; \
	if [ $$status -ne 0 ] && grep -q "^clock_hierarchy FAIL cve_engine: .*partition-pin" $$log \
		&& grep -q "^clock_hierarchy cve_engine partition-pin: u_cascade2/clk at [0-9.]* ps, over [0-9]* ps" $$log \
		&& ! grep -q "^clock_hierarchy cve_engine partition-pin: u_cascade[013]/clk" $$log \
		&& grep -q "^clock_hierarchy warning: signoff/pending lists cve_engine-clock-top-skew, but the check passes" $$log; then \
		echo "check-clock-hierarchy-bad PASS: the check failed on the late clock of u_cascade2, as it must"; \
	else \
		tail -5 $$log; \
		echo "check-clock-hierarchy-bad FAIL: the check did not fail as it must on the late clock of u_cascade2 (exit $$status)"; \
		exit 1; \
	fi
