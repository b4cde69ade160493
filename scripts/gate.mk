# Flow gate: each level's last database is failed on unconstrained
# endpoints, constraints that match nothing, illegal macros, unconnected
# supplies, unrouted nets, and router violations or negative slack that
# signoff/pending does not list (scripts/flow_gate.tcl).

GATE_DIR ?= $(BUILD)/gate
GATE_THREADS := 4
GATE_TIMEOUT_S ?= 900
GATE_PENDING ?= signoff/pending

# The last stage of flow/flow.mk, and whether the flow has built a clock
# tree and routed by then
gate_stages := $(FLOW_STAGES) $(LATE_STAGES)
GATE_STAGE := $(lastword $(gate_stages))
gate_clock_tree := $(if $(filter 5_cts,$(gate_stages)),1,0)
gate_routed := $(if $(filter 6_route,$(gate_stages)),1,0)

# $(1) level, $(2) database, $(3) work folder, $(4) pending list
gate_env = $(if $(LATE_STAGES),$(call late_env,$(1)),$(call flow_env,$(1))) \
	GATE_DATABASE=$(2) GATE_WORK=$(3) GATE_PENDING=$(4) GATE_HOOKS=$(GATE_HOOKS) \
	GATE_CLOCK_TREE=$(gate_clock_tree) GATE_ROUTED=$(gate_routed) \
	GATE_LOGS="$(foreach stage,$(gate_stages),$(BUILD)/$(1)/$(stage).log)" \
	GATE_DRC_REPORT=$(BUILD)/$(1)/6_route_drc.rpt
gate_run = timeout $(GATE_TIMEOUT_S) $(pnr_cmd) scripts/flow_gate.tcl

GATE_TARGETS := $(foreach level,$(LEVELS),gate-$(level))
.PHONY: gate gate-bad $(GATE_TARGETS)
gate: $(GATE_TARGETS)
# private keeps the flow's own thread count for stages that the gate makes
gate-bad $(GATE_TARGETS): private FLOW_THREADS = $(GATE_THREADS)

$(GATE_TARGETS): gate-%: $(BUILD)/%/$(GATE_STAGE).odb scripts/flow_gate.tcl $(GATE_HOOKS) $(wildcard $(GATE_PENDING))
	@mkdir -p $(GATE_DIR)/$*
	@log=$(GATE_DIR)/$*.log; \
	$(call gate_env,$*,$(BUILD)/$*/$(GATE_STAGE).odb,$(GATE_DIR)/$*,$(GATE_PENDING)) $(gate_run) > $$log 2>&1 \
		&& status=0 || status=$$?; \
	grep "^flow_gate" $$log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^flow_gate PASS $*" $$log; then \
		grep -q "^flow_gate FAIL $*" $$log || tail -5 $$log; \
		echo "gate-$*: the gate failed on $(GATE_STAGE) (exit $$status), see $$log" >&2; exit 1; \
	fi

# The broken case: the partition's last database with one supply pin taken
# off its net and one depth macro turned to R90 (tests/cases/flow_gate_bad.tcl).
# Its pending list holds a row of a passing check, which must be called
# stale, and a row of the macro check, which cannot leave the fault open.
GATE_BAD := $(GATE_DIR)/bad
gate-bad: $(BUILD)/cve_cascade/$(GATE_STAGE).odb scripts/flow_gate.tcl $(GATE_HOOKS) \
		tests/cases/flow_gate_bad.tcl tests/cases/flow_gate_bad.pending
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)
	@$(call gate_env,cve_cascade,$(BUILD)/cve_cascade/$(GATE_STAGE).odb,$(GATE_BAD),-) \
		GATE_BROKEN=$(GATE_BAD)/$(GATE_STAGE).odb timeout $(GATE_TIMEOUT_S) $(pnr_cmd) tests/cases/flow_gate_bad.tcl \
		> $(GATE_BAD)/break.log 2>&1 || { tail -5 $(GATE_BAD)/break.log; echo "gate-bad: the broken database was not written" >&2; exit 1; }
	@log=$(GATE_BAD)/gate.log; \
	pin=$$(sed -n 's/^broken supply //p' $(GATE_BAD)/break.log); \
	macro=$$(sed -n 's/^broken macro //p' $(GATE_BAD)/break.log); \
	$(call gate_env,cve_cascade,$(GATE_BAD)/$(GATE_STAGE).odb,$(GATE_BAD),tests/cases/flow_gate_bad.pending) \
		$(gate_run) > $$log 2>&1 && status=0 || status=$$?; \
	grep "^flow_gate" $$log | grep -v "^flow_gate cve_cascade unrouted:" || true; \
	if [ -n "$$pin" ] && [ -n "$$macro" ] && [ $$status -ne 0 ] \
		&& grep -q "^flow_gate FAIL cve_cascade: .*macros, supplies" $$log \
		&& grep -qF "flow_gate cve_cascade supplies: $$pin is on no net, not VDD" $$log \
		&& grep -qF "flow_gate cve_cascade macros: $$macro is R90, not R0 or MY" $$log \
		&& grep -q "^flow_gate warning: signoff/pending lists cve_cascade-flow-unclocked, but the check passes" $$log \
		&& grep -q "^flow_gate warning: signoff/pending lists cve_cascade-flow-macros, but this check cannot be left open" $$log; then \
		echo "gate-bad: the gate failed on the broken database and named $$pin and $$macro, as it must"; \
		rm -f $(GATE_BAD)/$(GATE_STAGE).odb; \
	else \
		tail -5 $$log; \
		echo "gate-bad: the gate did not fail as it must on the broken database (exit $$status)" >&2; exit 1; \
	fi

CHECK_TARGETS += $(GATE_TARGETS) gate-bad
