# Whole sign-off: both levels from the finished layouts, partition first,
# then the project's own checks of what the sign-off does not measure.
# Each level's verdict is kept, so that a failing partition still lets the
# top and the own checks run; the target fails at the end if any failed.

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OPTIONS ?=
# Options of one level's run, for example SIGNOFF_OPTIONS_cve_cascade=--release
SIGNOFF_OPTIONS_cve_cascade ?=
SIGNOFF_OPTIONS_cve_top ?=

# The own checks of the hierarchy read the sign-off's layouts and extraction
SIGNOFF_OWN_CHECKS := signoff-hierarchy signoff-scan signoff-idle-power signoff-power-report signoff-floor own-checks
.PHONY: signoff-hierarchy signoff-scan signoff-idle-power signoff-power-report
signoff-hierarchy: signoff-cve_cascade signoff-cve_top
	$(MAKE) -k HIER_SOURCE=signoff $(HIER_TARGETS)

signoff-scan: signoff-cve_cascade signoff-cve_top
	$(MAKE) -k SCAN_SOURCE=signoff check-scan check-scan-bad

# Idle power takes about half an hour and 8 GB a window, so it runs here and
# not in every landing
include scripts/power.mk
signoff-idle-power: signoff-cve_cascade signoff-cve_top
	$(MAKE) -k check-idle-power check-idle-power-bad \
		POWER_TOP_NETLIST=$(SIGNOFF_DIR)/cve_top/layout/final.v POWER_TOP_SPEF=$(SIGNOFF_DIR)/cve_top/parasitics/TT.spef \
		POWER_CASCADE_NETLIST=$(SIGNOFF_DIR)/cve_cascade/layout/final.v \
		POWER_CASCADE_SPEF=$(SIGNOFF_DIR)/cve_cascade/parasitics/TT.spef

# Power, area and slack against release 1.1, on the idle-power check's activity
signoff-power-report: signoff-idle-power
	$(MAKE) -k power-report power-report-bad

signoff_inputs_cve_cascade := $(BUILD)/cve_cascade/cve_cascade.gds $(BUILD)/cve_cascade/7_final.def \
	$(BUILD)/cve_cascade/synth/cve_cascade.v
signoff_inputs_cve_top := $(BUILD)/cve_top/cve_top.gds $(BUILD)/cve_top/7_final.def \
	$(BUILD)/cve_top/synth/cve_top.v $(PARTITION_VIEWS)/cve_cascade.lef $(HANDOFF)/cve_cascade/cve_cascade.gds

# The recovery's floors against the largest amount by which the flow's
# slack exceeds the sign-off's at any endpoint of a level, on the finished
# layouts (scripts/floor_gap.tcl and floor_gap.py). Keys in signoff/pending:
# LEVEL-floor-setup and LEVEL-floor-hold. The broken case lowers the
# partition's hold floor to 1 ps and must fail.
FLOOR_DIR := $(BUILD)/floor
floor_dump = mkdir -p $(FLOOR_DIR)/$(1) && \
	python3 scripts/floor_gap.py $(1) $(SIGNOFF_DIR)/$(1) - flow/config/$(1).tcl signoff/pending \
		--ends $(FLOOR_DIR)/$(1)/ends.txt && \
	$(call late_env,$(1)) FLOOR_ENDS=$(FLOOR_DIR)/$(1)/ends.txt FLOOR_OUT=$(FLOOR_DIR)/$(1)/flow.txt \
		$(pnr_cmd) scripts/floor_gap.tcl > $(FLOOR_DIR)/$(1)/flow.log 2>&1 \
		|| { tail -5 $(FLOOR_DIR)/$(1)/flow.log; echo "floor_gap FAIL: the flow session of $(1) failed"; exit 1; }
.PHONY: signoff-floor check-floor check-floor-bad
signoff-floor: signoff-cve_cascade signoff-cve_top
	$(MAKE) -k check-floor check-floor-bad
check-floor: scripts/floor_gap.tcl scripts/floor_gap.py
	@mkdir -p $(FLOOR_DIR)
	@failed=0; for level in $(LEVELS); do \
		{ $(call floor_dump,$$level) && python3 scripts/floor_gap.py $$level $(SIGNOFF_DIR)/$$level \
			$(FLOOR_DIR)/$$level/flow.txt flow/config/$$level.tcl signoff/pending; } \
			> $(FLOOR_DIR)/$$level.log 2>&1 || failed=1; \
		cat $(FLOOR_DIR)/$$level.log; \
	done; test $$failed = 0
check-floor-bad: check-floor tests/cases/floor_bad.sed
	@mkdir -p $(FLOOR_DIR)/bad
	@sed -f tests/cases/floor_bad.sed flow/config/cve_cascade.tcl > $(FLOOR_DIR)/bad/cve_cascade.tcl
	@: > $(FLOOR_DIR)/bad/pending
	@python3 scripts/floor_gap.py cve_cascade $(SIGNOFF_DIR)/cve_cascade $(FLOOR_DIR)/cve_cascade/flow.txt \
		$(FLOOR_DIR)/bad/cve_cascade.tcl $(FLOOR_DIR)/bad/pending > $(FLOOR_DIR)/bad/floor.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^floor_gap FAIL" $(FLOOR_DIR)/bad/floor.log \
		&& grep -q "^floor_gap: cve_cascade hold: the excess .* is above the floor of 1.00 ps" $(FLOOR_DIR)/bad/floor.log; then \
		echo "check-floor-bad PASS: the check failed on a hold floor of 1 ps, as it must"; \
	else \
		cat $(FLOOR_DIR)/bad/floor.log; echo "check-floor-bad FAIL: the check did not fail as it must (exit $$status)"; exit 1; \
	fi

.PHONY: signoff signoff-cve_cascade signoff-cve_top
signoff: signoff-cve_cascade signoff-cve_top $(SIGNOFF_OWN_CHECKS)
	@$(MAKE) --no-print-directory signoff-verdict

# Each level's verdict line, as the last sign-off runs left it
.PHONY: signoff-verdict
signoff-verdict:
	@failed=0; \
	for level in $(LEVELS); do \
		verdict=$$(tail -1 $(SIGNOFF_DIR)/$$level.verdict 2>/dev/null || echo "no verdict"); \
		echo "signoff $$level: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF OPEN "*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# The top's levels check reads the partition's report, so the partition runs first
signoff-cve_top: signoff-cve_cascade
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: $$(signoff_inputs_$$*)
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/$*.verdict
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_$*) 2>&1 | tee $(SIGNOFF_DIR)/$*.log \
		| grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" > $(SIGNOFF_DIR)/$*.verdict || true
	@test -s $(SIGNOFF_DIR)/$*.verdict || echo "no verdict line in $(SIGNOFF_DIR)/$*.log" > $(SIGNOFF_DIR)/$*.verdict
	@echo "signoff-$*: $$(tail -1 $(SIGNOFF_DIR)/$*.verdict)"
