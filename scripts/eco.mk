# Release 1.1: a functional ECO on the finished top of release 1.0. The patches
# in eco/ are applied to a copy of the tree under ECO_SRC, so that rtl/ and tb/
# stay as released and make signoff still rebuilds release 1.0.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests constraints

.PHONY: eco-tree
eco-tree: $(ECO_SRC)/ready

inputs_eco-tree = $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_SRC)/ready: $(STAMPS)/eco-tree.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# Resynthesis of the patched top, as release 1.0's synthesis with the same
# settings and partition view. Its netlist names the new registers, and the
# sign-off proves the ECO's layout equal to it.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH := $(ECO)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/cve_top.v

needs_eco-synth = $(ECO_SRC)/ready $(PLATFORM)/ready $(view_libs_cve_top)
inputs_eco-synth = $(ECO_SRC)/ready $(ECO_PATCHES) $(RTL) $(RTL_HEADERS) constraints/cve_top.func.sdc \
	tools/synth.tcl tools/tools.mk $(PLATFORM)/ready $(view_libs_cve_top) <(echo '$(synth_settings)')

$(ECO_SYNTH)/netlist.done: $(STAMPS)/eco-synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=cve_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(view_libs_cve_top)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=$(ECO_SRC)/rtl \
	SYNTH_BLACKBOX="$(blackbox_cve_top)" SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_SRC)/constraints/cve_top.func.sdc \
	$(call synth_cmd,$(@D)) > $(@D)/synth.log 2>&1
	touch $@

$(ECO_SYNTH)/cve_top.v: $(ECO_SYNTH)/netlist.done ;

# ECO on the finished top of release 1.0: the change and its incremental
# route (6_route), the repair stage of the flow (6_eco) and the finished
# stage (7_final), each in ECO_TOP_RESULTS with the flow's own scripts.
ECO_TOP_RESULTS := $(ECO)/cve_top
eco_env = FLOW_LEVEL=cve_top_eco FLOW_RESULTS=$(ECO_TOP_RESULTS) PLATFORM_DIR=$(PLATFORM) \
	FLOW_BLOCKS=$(HANDOFF) FLOW_HANDOFF=$(HANDOFF) FLOW_HOOKS=$(PNR_HOOKS) FLOW_PENDING=signoff/pending \
	FLOW_NETLIST=$(ECO_SYNTH)/cve_top.v FLOW_SDC=$(ECO_SRC)/constraints/cve_top.func.sdc \
	FLOW_THREADS=$(FLOW_THREADS) ECO_START=$(BUILD)/cve_top ECO_TOP=cve_top ECO_SYNTH_NETLIST=$(ECO_SYNTH)/cve_top.v
eco_common := $(FLOW_COMMON) flow/config/cve_top.tcl flow/config/cve_top_eco.tcl $(late_common) $(late_blocks_cve_top)

.PHONY: eco
eco: $(ECO_TOP_RESULTS)/cve_top.gds

needs_eco-route = $(BUILD)/cve_top/7_final.odb $(ECO_SYNTH)/netlist.done $(ECO_SRC)/ready $(late_blocks_cve_top)
inputs_eco-route = $(BUILD)/cve_top/7_final.odb $(BUILD)/cve_top/7_final.spef $(BUILD)/cve_top/4_place.chains \
	$(ECO_SYNTH)/cve_top.v $(ECO_SRC)/constraints/cve_top.func.sdc flow/eco_cascade_busy.tcl $(eco_common)

$(ECO_TOP_RESULTS)/6_route.odb: $(STAMPS)/eco-route.sum
	mkdir -p $(@D)
	$(eco_env) $(pnr_cmd) flow/eco_cascade_busy.tcl > $(@D)/6_route.log 2>&1 || { tail -30 $(@D)/6_route.log; exit 1; }

$(ECO_TOP_RESULTS)/6_route.spef $(ECO_TOP_RESULTS)/6_route_drc.rpt $(ECO_TOP_RESULTS)/cve_top.chains: \
	$(ECO_TOP_RESULTS)/6_route.odb ;

needs_eco-repair = $(ECO_TOP_RESULTS)/6_route.odb
inputs_eco-repair = $(ECO_TOP_RESULTS)/6_route.odb $(ECO_TOP_RESULTS)/6_route.spef $(ECO_TOP_RESULTS)/6_route_drc.rpt \
	$(ECO_SRC)/constraints/cve_top.func.sdc flow/eco.tcl $(eco_common)

$(ECO_TOP_RESULTS)/6_eco.odb: $(STAMPS)/eco-repair.sum
	$(eco_env) $(pnr_cmd) flow/eco.tcl > $(@D)/6_eco.log 2>&1 || { tail -30 $(@D)/6_eco.log; exit 1; }

needs_eco-final = $(ECO_TOP_RESULTS)/6_eco.odb
inputs_eco-final = $(ECO_TOP_RESULTS)/6_eco.odb $(ECO_SRC)/constraints/cve_top.func.sdc flow/final.tcl $(eco_common)

$(ECO_TOP_RESULTS)/7_final.odb: $(STAMPS)/eco-final.sum
	$(eco_env) $(pnr_cmd) flow/final.tcl > $(@D)/7_final.log 2>&1 || { tail -30 $(@D)/7_final.log; exit 1; }

$(ECO_TOP_RESULTS)/7_final.def $(ECO_TOP_RESULTS)/7_final.v $(ECO_TOP_RESULTS)/7_final.spef: $(ECO_TOP_RESULTS)/7_final.odb ;

$(ECO_TOP_RESULTS)/cve_top.gds: $(ECO_TOP_RESULTS)/7_final.def flow/stream_gds.py $(HANDOFF)/cve_cascade/cve_cascade.gds
	$(KLAYOUT) -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def=$(ECO_TOP_RESULTS)/7_final.def \
		-rd lefs="$(call gds_lefs,cve_top)" -rd gds="$(gds_sources_cve_top)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
		-rd top=cve_top -rd out=$@ -r flow/stream_gds.py > $(ECO_TOP_RESULTS)/gds.log 2>&1 || { tail $(ECO_TOP_RESULTS)/gds.log; exit 1; }
	@test -s $@ || { tail $(ECO_TOP_RESULTS)/gds.log; echo "$@ was not written" >&2; exit 1; }

# Equivalence of the ECO's finished netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/cve_top.pass

needs_eco-equiv = $(ECO_TOP_RESULTS)/7_final.odb $(ECO_SYNTH)/netlist.done
inputs_eco-equiv = $(ECO_TOP_RESULTS)/7_final.v $(ECO_SYNTH)/netlist.done $(ECO_SRC)/ready $(EQUIV_CMD) tools/tools.mk \
	<(echo 'stitched $(equiv_settings)')

$(ECO)/equiv/cve_top.pass: $(STAMPS)/eco-equiv.sum
	rm -f $@
	mkdir -p $(@D)
	EQUIV_LEVEL=cve_top EQUIV_NETLIST=$(ECO_TOP_RESULTS)/7_final.v EQUIV_STAGES=$(ECO_SYNTH)/stages \
	EQUIV_SCAN=stitched EQUIV_BLACKBOX="$(blackbox_cve_top)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(MACRO_LIBS)" EQUIV_RTL="$(ECO_RTL)" EQUIV_INCLUDE=$(ECO_SRC)/rtl \
	EQUIV_THREADS=$(SYNTH_THREADS) $(EQUIV_CMD) $(ECO)/equiv/cve_top
	touch $@

# Sign-off of the ECO: the command on its own configuration, then the own
# checks on the ECO'd engine, the partitions as release 1.0 signed them off.
# It reads build/signoff/cve_cascade, so it runs after make signoff.
ECO_SIGNOFF := $(SIGNOFF_DIR)/cve_top_eco
ECO_SIGNOFF_OPTIONS ?=
ECO_CHECKS := $(ECO)/checks

.PHONY: signoff-eco signoff-eco-run signoff-eco-hierarchy signoff-eco-idle-power eco-checks \
	check-eco-vt check-eco-scan check-eco-reset-x signoff-eco-verdict
signoff-eco: signoff-eco-run signoff-eco-hierarchy signoff-eco-idle-power eco-checks
	@$(MAKE) --no-print-directory signoff-eco-verdict

signoff-eco-run: $(ECO_TOP_RESULTS)/cve_top.gds $(ECO_SYNTH)/cve_top.v $(ECO_SRC)/ready
	@test -f $(SIGNOFF_DIR)/cve_cascade/report.json || { echo "signoff-eco: run make signoff first, for the partition's report" >&2; exit 1; }
	@rm -f $(SIGNOFF_DIR)/cve_top_eco.verdict
	signoff run signoff/cve_top_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_OPTIONS) 2>&1 | tee $(SIGNOFF_DIR)/cve_top_eco.log \
		| grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" > $(SIGNOFF_DIR)/cve_top_eco.verdict || true
	@test -s $(SIGNOFF_DIR)/cve_top_eco.verdict || echo "no verdict line in $(SIGNOFF_DIR)/cve_top_eco.log" > $(SIGNOFF_DIR)/cve_top_eco.verdict
	@echo "signoff-eco: $$(tail -1 $(SIGNOFF_DIR)/cve_top_eco.verdict)"

signoff-eco-verdict:
	@verdict=$$(tail -1 $(SIGNOFF_DIR)/cve_top_eco.verdict 2>/dev/null || echo "no verdict"); \
	echo "signoff cve_top_eco: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF OPEN "*) ;; *) exit 1 ;; esac

# Flat timing and the clock through the hierarchy on the sign-off's
# extraction of the ECO'd top and of the partition
signoff-eco-hierarchy: signoff-eco-run
	$(MAKE) -k HIER_SOURCE=signoff HIER_TOP_DIR=$(ECO_SIGNOFF) HIER_DIR=$(ECO)/hier $(HIER_TARGETS)

signoff-eco-idle-power: signoff-eco-run
	$(MAKE) -k check-idle-power POWER=$(ECO)/power \
		POWER_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v POWER_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/TT.spef \
		POWER_CASCADE_NETLIST=$(SIGNOFF_DIR)/cve_cascade/layout/final.v \
		POWER_CASCADE_SPEF=$(SIGNOFF_DIR)/cve_cascade/parasitics/TT.spef

eco-checks: check-eco-vt check-eco-scan check-eco-reset-x

check-eco-vt: scripts/check_vt.tcl $(ECO_TOP_RESULTS)/7_final.v
	tclsh scripts/check_vt.tcl cve_top $(ECO_TOP_RESULTS)/7_final.v

# Scan shift through every chain: the ECO'd top's finished netlist and its
# chain list, with the partition as placed
check-eco-scan: $(scan_cells)/ready $(SCAN_BENCH) $(ECO_TOP_RESULTS)/7_final.v $(ECO_TOP_RESULTS)/cve_top.chains \
		$(call scan_inputs,cve_cascade)
	@rm -rf $(ECO_CHECKS)/scan
	@log=$(ECO_CHECKS)/scan/scan.log; \
	( $(call scan_run,cve_top,$(ECO_CHECKS)/scan,$(ECO_TOP_RESULTS)/7_final.v $(BUILD)/cve_cascade/4_place.v,$(ECO_TOP_RESULTS)/cve_top.chains,$(BUILD)/cve_cascade/4_place.chains) ) \
		&& status=0 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^scan PASS" $$log; then \
		grep "^scan flops" $$log; \
		echo "check-eco-scan PASS: $$(grep -c '^scan scan_in' $$log) chains pass"; \
	else \
		grep "^scan FAIL" $$log 2>/dev/null | head -12 || true; \
		echo "check-eco-scan FAIL (exit $$status), see $$log"; exit 1; \
	fi

# Reset from X on the patched RTL
check-eco-reset-x: $(ECO_SRC)/ready
	$(MAKE) check-reset-x RTL="$(ECO_RTL)" CHECKS=$(ECO_CHECKS)

# Landing checks of release 1.1: its bench, coverage and mutants on the
# patched RTL, the ECO built on the finished 1.0 top, its equivalence with
# the patched RTL, and its scan chains and threshold mix
.PHONY: check-signoff-cve_top_eco
check-signoff-cve_top_eco: $(ECO_SRC)/ready
	signoff run signoff/cve_top_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/cve_top_eco.function -j 4

ECO_CHECK_TARGETS := check-signoff-cve_top_eco eco-equiv check-eco-scan check-eco-vt
check: $(ECO_CHECK_TARGETS)

# Which of the ECO's new cells the sign-off's sampled DRC windows held (a
# count only; the sign-off's drc check is the judgement)
ECO_DRC_RUN ?= $(ECO_SIGNOFF)
.PHONY: eco-drc-windows
eco-drc-windows: scripts/eco_drc_windows.py
	$(KLAYOUT) -zz -rd results=$(ECO_TOP_RESULTS) -rd run=$(ECO_DRC_RUN) -r scripts/eco_drc_windows.py
