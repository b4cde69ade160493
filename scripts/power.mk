# Idle standard-cell power against full load, from the workload on the
# finished netlists of the top and the partition

include tools/sim.mk

POWER := $(BUILD)/power
POWER_TIMEOUT_S ?= 3600
power_run_limit = timeout $(POWER_TIMEOUT_S)

# Finished layouts; the sign-off's own (layout/final.v, parasitics/TT.spef) can be given instead
POWER_TOP_NETLIST ?= $(BUILD)/cve_top/7_final.v
POWER_TOP_SPEF ?= $(BUILD)/cve_top/7_final.spef
POWER_CASCADE_NETLIST ?= $(BUILD)/cve_cascade/7_final.v
POWER_CASCADE_SPEF ?= $(BUILD)/cve_cascade/7_final.spef
POWER_PENDING ?= signoff/pending

POWER_LIBERTY = $(foreach vt,LVT RVT SLVT,$(LIBERTY)/asap7sc7p5t_$(vt)_TT.lib) $(MACRO_LIBS)
POWER_SDC := constraints/cve_top.func.sdc
POWER_BENCH := $(filter tb/%.sv,$(shell cat tb/poppy.f)) scripts/idle_power_bench.sv
POWER_MODELS := tech/models/fakeregfile_64x64.v tech/models/fakeram_256x128.v
POWER_SCRIPTS := scripts/idle_power.tcl scripts/idle_power_bench.sv scripts/idle_power_cells.awk
POWER_SCOPE := idle_power_bench.bench.dut
power_cells := $(POWER)/cells

.PHONY: check-idle-power check-idle-power-bad

# Cell models whose pins the simulator reports activity for. The kit's
# models come in RVT only, so the LVT and SLVT twins are renamed copies
# without the shared primitives.
$(power_cells)/ready: $(PLATFORM)/ready scripts/idle_power_cells.awk
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM)/verilog/stdcell/empty.v; do \
		name=$$(basename $$model .v); \
		awk -f scripts/idle_power_cells.awk $$model > $(@D)/$$name.v; \
		for flavour in L SL; do \
			awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(@D)/$$name.v \
				| sed -E "s/^(\s*module\s+\S+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$flavour/" > $(@D)/$${name}_$$flavour.v; \
		done; \
	done
	touch $@

# One measurement: $(1) folder, $(2) top netlist, $(3) partition netlist, $(4) pending file.
# The whole workload runs first and its FIGURE lines give the windows. Each
# window then has a run of its own that records activity from the window's
# start and stops at its end, since the recording runs to the end of a run.
# The window runs go one after the other because each takes about 8 GB.
define power_run
rm -rf $(1); \
mkdir -p $(1); \
$(if $(value sim_activity),true,echo "idle_power FAIL: tools/sim.mk defines no sim_activity, so the simulator records no activity" > $(1)/power.log; exit 1); \
printf '%s\n' +incdir+rtl +incdir+tb $(power_cells)/*.v $(POWER_MODELS) $(2) $(3) $(POWER_BENCH) > $(1)/files.f; \
$(power_run_limit) $(call sim_cmd,$(1)/files.f,idle_power_bench,1) +test=workload $(sim_netlist_options) \
	> $(1)/workload.log 2>&1 || { tail -5 $(1)/workload.log; echo "idle_power FAIL: the workload did not run on the netlists" > $(1)/power.log; exit 1; }; \
grep -q "^BENCH PASS" $(1)/workload.log \
	|| { grep "^BENCH" $(1)/workload.log | head -5; echo "idle_power FAIL: the workload failed on the netlists, see $(1)/workload.log" > $(1)/power.log; exit 1; }; \
for figure in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do \
	value=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(1)/workload.log); \
	if [[ ! "$$value" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then \
		echo "idle_power FAIL: the workload printed no FIGURE $$figure (got '$$value')" > $(1)/power.log; exit 1; \
	fi; \
	echo "$$figure $$value" >> $(1)/windows; \
done; \
status=0; \
for window in busy idle; do \
	start=$$(awk -v name=$${window}_start_ns '$$1 == name { printf "%d", $$2 * 1000 + 0.5 }' $(1)/windows); \
	end=$$(awk -v name=$${window}_end_ns '$$1 == name { print $$2 }' $(1)/windows); \
	$(power_run_limit) $(call sim_cmd,$(1)/files.f,idle_power_bench,1) +test=workload +window_end_ns=$$end \
		$(sim_netlist_options) $(call sim_activity,$(1)/$$window.saif,$(POWER_SCOPE),$$start) \
		> $(1)/$$window.log 2>&1 || status=1; \
done; \
for window in busy idle; do \
	end=$$(awk -v name=$${window}_end_ns '$$1 == name { print $$2 }' $(1)/windows); \
	if ! grep -q "^POWER window_end_ns $$end " $(1)/$$window.log || grep -q "^BENCH ERROR" $(1)/$$window.log; then \
		tail -5 $(1)/$$window.log; status=1; \
	fi; \
done; \
grep "^FIGURE busy_" $(1)/workload.log > $(1)/busy_figures; \
grep "^FIGURE busy_" $(1)/idle.log | cmp -s - $(1)/busy_figures \
	|| { echo "idle_power: the idle window's run printed other busy figures than the workload run"; status=1; }; \
if [ $$status -ne 0 ]; then echo "idle_power FAIL: a window run did not reach its end cleanly, see $(1)/busy.log and $(1)/idle.log" > $(1)/power.log; exit 1; fi; \
POWER_TOP_NETLIST=$(2) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_CASCADE_NETLIST=$(3) POWER_CASCADE_SPEF=$(POWER_CASCADE_SPEF) \
	POWER_SDC=$(POWER_SDC) POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	POWER_BUSY_SAIF=$(1)/busy.saif POWER_IDLE_SAIF=$(1)/idle.saif POWER_WINDOWS=$(1)/windows POWER_PENDING=$(4) \
	$(power_run_limit) sta -no_splash -exit -threads 2 scripts/idle_power.tcl > $(1)/power.log 2>&1
endef

check-idle-power: $(power_cells)/ready $(POWER_SCRIPTS) $(POWER_BENCH) $(POWER_MODELS) \
		$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_CASCADE_NETLIST) $(POWER_CASCADE_SPEF)
	@( $(call power_run,$(POWER)/check,$(POWER_TOP_NETLIST),$(POWER_CASCADE_NETLIST),$(POWER_PENDING)) ) \
		&& status=0 || status=$$?; \
	grep "^idle_power" $(POWER)/check/power.log || echo "idle_power: no verdict, see $(POWER)/check/power.log"; \
	if [ $$status -eq 0 ] && grep -q "^idle_power \(PASS\|open\):" $(POWER)/check/power.log; then \
		echo "check-idle-power PASS"; \
	else \
		echo "check-idle-power FAIL"; exit 1; \
	fi

# The broken case ties the enable of each partition's root clock gate
# high in a copy of the partition's netlist, so the whole partition tree
# keeps switching in the idle window. No pending row is read for it.
check-idle-power-bad: $(power_cells)/ready $(POWER_SCRIPTS) $(POWER_BENCH) $(POWER_MODELS) tests/cases/idle_power_bad.tcl \
		$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_CASCADE_NETLIST) $(POWER_CASCADE_SPEF)
	@mkdir -p $(POWER)/bad_netlist
	@tclsh tests/cases/idle_power_bad.tcl $(POWER_CASCADE_NETLIST) $(POWER)/bad_netlist/cve_cascade.v
	@( $(call power_run,$(POWER)/bad,$(POWER_TOP_NETLIST),$(POWER)/bad_netlist/cve_cascade.v,/dev/null) ) \
		&& status=0 || status=$$?; \
	grep "^idle_power" $(POWER)/bad/power.log || true; \
	if [ $$status -ne 0 ] && grep -q "^idle_power FAIL: idle .* mW, busy .* mW, ratio .*% (limit 15%)" $(POWER)/bad/power.log; then \
		echo "check-idle-power-bad PASS: the check failed on the partition with its root clock gate held open, as it must"; \
	else \
		echo "check-idle-power-bad FAIL: the check did not fail on the partition with its root clock gate held open (exit $$status)"; \
		exit 1; \
	fi

# Power, area and slack report against the release 1.1 baseline: standard-
# cell power of the busy and idle windows at TT, on the SAIF files that
# check-idle-power wrote, with the leakage and cell counts by threshold
# flavour, cell area and added buffers of each level (scripts/power_report.tcl),
# setup slack at SS by endpoint at each level (scripts/slack_histogram.tcl),
# and the release 1.2 goals (scripts/power_goals.tcl). Nothing is simulated.
#
# Keys in signoff/pending: cve_engine-power-leakage, cve_engine-power-full-load,
# cve_engine-power-idle, and LEVEL-power-area and LEVEL-power-slvt for LEVEL
# cve_cascade or cve_top.

POWER_BASELINE := scripts/power_baseline.txt
POWER_REPORT_PENDING ?= signoff/pending
POWER_REPORT_THREADS := 2
POWER_REPORT_SCOPE := $(subst .,/,$(POWER_SCOPE))
POWER_SLACK_BIN_PS := 10
POWER_SLACK_OPEN_PS := 150

# Inputs: the sign-off's layouts and extraction of this build, or with
# POWER_REPORT_SOURCE=release-1.1 the release 1.1 build through links in
# $(BUILD)/release-1.1 (runs/2026-12-24-power-baseline.rst lists them).
POWER_REPORT_SOURCE ?= signoff
ifeq ($(POWER_REPORT_SOURCE),release-1.1)
power_report_root := $(BUILD)/release-1.1
POWER_REPORT_DIR ?= $(POWER)/release-1.1
POWER_REPORT_TOP ?= $(power_report_root)/signoff/cve_top_eco
POWER_REPORT_PARTITION ?= $(power_report_root)/signoff/cve_cascade
POWER_REPORT_PARTITION_VIEW ?= $(power_report_root)/handoff/cve_cascade/abstract/cve_cascade_SS.lib
POWER_REPORT_ACTIVITY ?= $(power_report_root)/power/check
POWER_REPORT_PLATFORM ?= $(power_report_root)/platform
else
POWER_REPORT_DIR ?= $(POWER)/report
POWER_REPORT_TOP ?= $(BUILD)/signoff/cve_top
POWER_REPORT_PARTITION ?= $(BUILD)/signoff/cve_cascade
POWER_REPORT_PARTITION_VIEW ?= $(BUILD)/handoff/cve_cascade/abstract/cve_cascade_SS.lib
POWER_REPORT_ACTIVITY ?= $(POWER)/check
POWER_REPORT_PLATFORM ?= $(PLATFORM)
endif
POWER_REPORT_TOP_NETLIST ?= $(POWER_REPORT_TOP)/layout/final.v
POWER_REPORT_TOP_DEF ?= $(POWER_REPORT_TOP)/layout/final.def
POWER_REPORT_TOP_ODB ?= $(POWER_REPORT_TOP)/layout/final.odb
POWER_REPORT_TOP_SPEF_TT ?= $(POWER_REPORT_TOP)/parasitics/TT.spef
POWER_REPORT_TOP_SPEF_SS ?= $(POWER_REPORT_TOP)/parasitics/SS.spef
POWER_REPORT_PARTITION_NETLIST ?= $(POWER_REPORT_PARTITION)/layout/final.v
POWER_REPORT_PARTITION_DEF ?= $(POWER_REPORT_PARTITION)/layout/final.def
POWER_REPORT_PARTITION_ODB ?= $(POWER_REPORT_PARTITION)/layout/final.odb
POWER_REPORT_PARTITION_SPEF_TT ?= $(POWER_REPORT_PARTITION)/parasitics/TT.spef
POWER_REPORT_PARTITION_SPEF_SS ?= $(POWER_REPORT_PARTITION)/parasitics/SS.spef
POWER_REPORT_LIBERTY_DIR ?= $(POWER_REPORT_PLATFORM)/lib/merged
POWER_REPORT_LEF ?= $(foreach vt,L R SL,$(POWER_REPORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

power_report_macros := fakeram_256x128 fakeregfile_64x64
power_report_tt = $(foreach vt,LVT RVT SLVT,$(POWER_REPORT_LIBERTY_DIR)/asap7sc7p5t_$(vt)_TT.lib) \
	$(foreach macro,$(power_report_macros),$(POWER_REPORT_LIBERTY_DIR)/$(macro).lib)
# Slack reads the clock gate as the sign-off does (clock_gate_liberty, scripts/hierarchy.mk)
power_report_ss = $(foreach vt,LVT RVT SLVT,$(POWER_REPORT_DIR)/liberty/asap7sc7p5t_$(vt)_SS.lib) \
	$(foreach macro,$(power_report_macros),$(POWER_REPORT_DIR)/liberty/$(macro).lib)
power_report_figures = $(POWER_REPORT_DIR)/power.figures $(POWER_REPORT_DIR)/slack-cve_cascade.figures \
	$(POWER_REPORT_DIR)/slack-cve_top.figures

$(POWER_REPORT_DIR)/liberty/%.lib: $(POWER_REPORT_LIBERTY_DIR)/%.lib
	@mkdir -p $(@D)
	$(call clock_gate_liberty,$<,$@.part)
	mv $@.part $@

$(POWER_REPORT_DIR)/power.figures: scripts/power_report.tcl $(power_report_tt) $(POWER_REPORT_LEF) \
		$(POWER_REPORT_TOP_NETLIST) $(POWER_REPORT_TOP_DEF) $(POWER_REPORT_TOP_SPEF_TT) \
		$(POWER_REPORT_PARTITION_NETLIST) $(POWER_REPORT_PARTITION_DEF) $(POWER_REPORT_PARTITION_SPEF_TT) \
		$(foreach file,busy.saif idle.saif windows,$(POWER_REPORT_ACTIVITY)/$(file)) $(POWER_SDC)
	@mkdir -p $(@D)
	@echo "power-report: engine power at TT on $(POWER_REPORT_ACTIVITY), log in $(@D)/power.log"
	@POWER_REPORT_TOP_NETLIST=$(POWER_REPORT_TOP_NETLIST) POWER_REPORT_TOP_DEF=$(POWER_REPORT_TOP_DEF) \
	POWER_REPORT_TOP_SPEF=$(POWER_REPORT_TOP_SPEF_TT) POWER_REPORT_PARTITION_NETLIST=$(POWER_REPORT_PARTITION_NETLIST) \
	POWER_REPORT_PARTITION_DEF=$(POWER_REPORT_PARTITION_DEF) POWER_REPORT_PARTITION_SPEF=$(POWER_REPORT_PARTITION_SPEF_TT) \
	POWER_REPORT_SDC=$(POWER_SDC) POWER_REPORT_SCOPE=$(POWER_REPORT_SCOPE) POWER_REPORT_ACTIVITY=$(POWER_REPORT_ACTIVITY) \
	POWER_REPORT_LIBERTY="$(power_report_tt)" POWER_REPORT_LEF="$(POWER_REPORT_LEF)" POWER_REPORT_WORK=$(@D) \
	$(power_run_limit) sta -no_splash -exit -threads $(POWER_REPORT_THREADS) scripts/power_report.tcl > $(@D)/power.log 2>&1 \
		|| { grep "^power_report FAIL" $(@D)/power.log || tail -5 $(@D)/power.log; echo "power-report FAIL: see $(@D)/power.log"; exit 1; }

# $(1) level, $(2) database, $(3) SS extraction, $(4) Liberty besides the cells'
power_slack_env = SLACK_LEVEL=$(1) SLACK_ODB=$(2) SLACK_SPEF=$(3) SLACK_LIBERTY="$(power_report_ss) $(4)" \
	SLACK_SDC=constraints/$(1).func.sdc SLACK_BIN_PS=$(POWER_SLACK_BIN_PS) SLACK_OPEN_PS=$(POWER_SLACK_OPEN_PS) SLACK_WORK=$(POWER_REPORT_DIR)
slack_inputs_cve_cascade = $(POWER_REPORT_PARTITION_ODB) $(POWER_REPORT_PARTITION_SPEF_SS)
slack_inputs_cve_top = $(POWER_REPORT_TOP_ODB) $(POWER_REPORT_TOP_SPEF_SS) $(POWER_REPORT_PARTITION_VIEW)

$(POWER_REPORT_DIR)/slack-%.figures: scripts/slack_histogram.tcl constraints/%.func.sdc $(power_report_ss) $$(slack_inputs_$$*)
	@echo "power-report: setup slack of $* at SS, log in $(@D)/slack-$*.log"
	@$(call power_slack_env,$*,$(word 1,$(slack_inputs_$*)),$(word 2,$(slack_inputs_$*)),$(word 3,$(slack_inputs_$*))) \
	$(power_run_limit) openroad -no_splash -exit -threads 1 scripts/slack_histogram.tcl > $(@D)/slack-$*.log 2>&1 \
		|| { grep "^slack_histogram FAIL" $(@D)/slack-$*.log || tail -5 $(@D)/slack-$*.log; \
			echo "power-report FAIL: see $(@D)/slack-$*.log"; exit 1; }

# The measurement's tables, then the goals
power_report_tables = sed -n '/^power_report: engine standard-cell power/,/^power_report: figures/p' $(POWER_REPORT_DIR)/power.log; \
	for level in cve_cascade cve_top; do sed -n '/^slack_histogram [a-z_]*: setup/,/^slack_histogram: figures/p' \
		$(POWER_REPORT_DIR)/slack-$$level.log; done

.PHONY: power-figures power-report power-baseline power-report-bad
power-figures: $(power_report_figures)

power-report: $(power_report_figures) scripts/power_goals.tcl $(POWER_BASELINE)
	@$(power_report_tables)
	@tclsh scripts/power_goals.tcl check $(POWER_BASELINE) $(POWER_REPORT_PENDING) $(power_report_figures) \
		| tee $(POWER_REPORT_DIR)/goals.log

# The baseline is release 1.1's measurement; it is written once and committed
power-baseline: scripts/power_goals.tcl
	@$(MAKE) --no-print-directory POWER_REPORT_SOURCE=release-1.1 power-figures
	tclsh scripts/power_goals.tcl baseline $(POWER_BASELINE) $(addprefix $(POWER)/release-1.1/,power.figures \
		slack-cve_cascade.figures slack-cve_top.figures)

# Broken cases: release 1.1's own figures against its targets, with a
# pending list that holds one of the misses and one goal that is met; a
# figure that cannot be read; and a SAIF file that names a single net, which
# the measurement must refuse before its long steps.
POWER_REPORT_BAD := $(POWER)/report_bad
power-report-bad: scripts/power_goals.tcl scripts/power_report.tcl $(POWER_BASELINE) tests/cases/power_report_bad.pending \
		tests/cases/power_report_bad.saif $(power_report_tt) $(POWER_REPORT_LEF) $(POWER_REPORT_TOP_NETLIST) \
		$(POWER_REPORT_PARTITION_NETLIST) $(POWER_SDC)
	@rm -rf $(POWER_REPORT_BAD)
	@mkdir -p $(POWER_REPORT_BAD)/activity
	@{ grep -v '^#' $(POWER_BASELINE); echo "complete power_baseline"; } > $(POWER_REPORT_BAD)/release-1.1.figures
	@log=$(POWER_REPORT_BAD)/goals.log; \
	tclsh scripts/power_goals.tcl check $(POWER_BASELINE) tests/cases/power_report_bad.pending \
		$(POWER_REPORT_BAD)/release-1.1.figures > $$log 2>&1 && status=0 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] \
		&& grep -q "^power_goals FAIL: cve_engine-power-leakage, cve_engine-power-full-load, cve_cascade-power-area, cve_cascade-power-slvt$$" $$log \
		&& grep -q "^power_goals: cve_top-power-area listed in signoff/pending" $$log \
		&& grep -q "^power_goals warning: signoff/pending lists cve_engine-power-idle, but the goal is met" $$log; then \
		echo "power-report-bad: release 1.1 failed its own targets, as it must"; \
	else \
		echo "power-report-bad FAIL: the goals did not fail as they must on release 1.1's figures (exit $$status)"; exit 1; \
	fi
	@sed 's/^\(engine.busy.total_mw\) .*/\1 n\/a/' $(POWER_REPORT_BAD)/release-1.1.figures > $(POWER_REPORT_BAD)/unparsed.figures
	@log=$(POWER_REPORT_BAD)/unparsed.log; \
	tclsh scripts/power_goals.tcl check $(POWER_BASELINE) /dev/null $(POWER_REPORT_BAD)/unparsed.figures > $$log 2>&1 \
		&& status=0 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] && grep -q "^power_goals FAIL: unparsed line [0-9]* of .*: engine.busy.total_mw n/a" $$log; then \
		echo "power-report-bad: the goals failed on a figure that cannot be read, as they must"; \
	else \
		echo "power-report-bad FAIL: the goals did not fail on a figure that cannot be read (exit $$status)"; exit 1; \
	fi
	@cp tests/cases/power_report_bad.saif $(POWER_REPORT_BAD)/activity/busy.saif
	@cp tests/cases/power_report_bad.saif $(POWER_REPORT_BAD)/activity/idle.saif
	@printf '%s\n' "busy_start_ns 0" "busy_end_ns 100" "idle_start_ns 0" "idle_end_ns 100" > $(POWER_REPORT_BAD)/activity/windows
	@log=$(POWER_REPORT_BAD)/power.log; \
	POWER_REPORT_TOP_NETLIST=$(POWER_REPORT_TOP_NETLIST) POWER_REPORT_TOP_DEF=$(POWER_REPORT_TOP_DEF) \
	POWER_REPORT_TOP_SPEF=$(POWER_REPORT_TOP_SPEF_TT) POWER_REPORT_PARTITION_NETLIST=$(POWER_REPORT_PARTITION_NETLIST) \
	POWER_REPORT_PARTITION_DEF=$(POWER_REPORT_PARTITION_DEF) POWER_REPORT_PARTITION_SPEF=$(POWER_REPORT_PARTITION_SPEF_TT) \
	POWER_REPORT_SDC=$(POWER_SDC) POWER_REPORT_SCOPE=$(POWER_REPORT_SCOPE) POWER_REPORT_ACTIVITY=$(POWER_REPORT_BAD)/activity \
	POWER_REPORT_LIBERTY="$(power_report_tt)" POWER_REPORT_LEF="$(POWER_REPORT_LEF)" POWER_REPORT_WORK=$(POWER_REPORT_BAD) \
	$(power_run_limit) sta -no_splash -exit -threads $(POWER_REPORT_THREADS) scripts/power_report.tcl > $$log 2>&1 \
		&& status=0 || status=$$?; \
	grep "^power_report" $$log || tail -5 $$log; \
	if [ $$status -ne 0 ] && grep -q "^power_report FAIL: busy: only [0-9.]*% of the pins take activity from " $$log; then \
		echo "power-report-bad PASS: the goals failed on release 1.1 and on an unreadable figure, and the measurement on a SAIF of one net, as they must"; \
	else \
		echo "power-report-bad FAIL: the measurement did not fail on a SAIF of one net (exit $$status)"; exit 1; \
	fi
