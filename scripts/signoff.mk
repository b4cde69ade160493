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
SIGNOFF_OWN_CHECKS := signoff-hierarchy signoff-idle-power signoff-power-report own-checks
.PHONY: signoff-hierarchy signoff-idle-power signoff-power-report
signoff-hierarchy: signoff-cve_cascade signoff-cve_top
	$(MAKE) -k HIER_SOURCE=signoff $(HIER_TARGETS)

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
