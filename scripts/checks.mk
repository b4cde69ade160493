# The project's own checks: reset from X, scan shift, threshold mix and
# utilization. Each has a broken case, which passes only when the check
# fails on it with the expected message.

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_THREADS := 3
CHECK_TIMEOUT_S ?= 900
check_run = timeout $(CHECK_TIMEOUT_S)

OWN_CHECKS := check-reset-x check-reset-x-bad check-scan-placed check-scan-placed-bad check-scan check-scan-bad \
	check-vt check-vt-bad check-utilization check-utilization-bad
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)
CHECK_TARGETS += $(OWN_CHECKS)

$(OWN_CHECKS): FLOW_THREADS = $(CHECK_THREADS)

# Reset from X
# Every seed runs twice: once from X, and once with the registers of
# cve_top drawn at random. The seed also moves the phase of pclk.
RESET_X_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_X_BENCH := tests/reset_x/cve_reset_x_tb.sv
RESET_X_PATCH := tests/reset_x/tile_valid_reset_removed.patch
RESET_X_MODELS := $(sort $(wildcard tech/models/*.v)) tb/models/icg_cell.v

check-reset-x: $(RTL) $(RTL_HEADERS) $(RESET_X_BENCH)
	@rm -rf $(CHECKS)/reset_x
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' +incdir+rtl $(RTL) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(CHECKS)/reset_x/files.f
	@failed=0; \
	for seed in $(RESET_X_SEEDS); do \
		for start in x random; do \
			log=$(CHECKS)/reset_x/$$start-$$seed.log; \
			options=""; \
			if [ $$start = random ]; then options="$(call sim_random_start,$$seed,cve_top)"; fi; \
			if $(check_run) $(call sim_cmd,$(CHECKS)/reset_x/files.f,cve_reset_x_tb,$$seed) $$options > $$log 2>&1 \
				&& grep -q "^reset_x PASS" $$log; then \
				echo "check-reset-x: start $$start, seed $$seed: pass"; \
			else \
				grep "^reset_x" $$log | head -5 || true; \
				echo "check-reset-x: start $$start, seed $$seed: fail, see $$log"; \
				failed=1; \
			fi; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "check-reset-x PASS"; else echo "check-reset-x FAIL"; exit 1; fi

check-reset-x-bad: $(RTL) $(RTL_HEADERS) $(RESET_X_BENCH) $(RESET_X_PATCH)
	@rm -rf $(CHECKS)/reset_x_bad
	@mkdir -p $(CHECKS)/reset_x_bad
	@cp -r rtl $(CHECKS)/reset_x_bad/
	@patch -s -p1 -d $(CHECKS)/reset_x_bad < $(RESET_X_PATCH)
	@printf '%s\n' +incdir+$(CHECKS)/reset_x_bad/rtl $(addprefix $(CHECKS)/reset_x_bad/,$(RTL)) \
		$(RESET_X_MODELS) $(RESET_X_BENCH) > $(CHECKS)/reset_x_bad/files.f
	@log=$(CHECKS)/reset_x_bad/x-1.log; \
	$(check_run) $(call sim_cmd,$(CHECKS)/reset_x_bad/files.f,cve_reset_x_tb,1) > $$log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^reset_x FAIL" $$log && grep -q "^reset_x: .* unknown: .*u_cascade0.tile_valid" $$log; then \
		grep "^reset_x" $$log | head -2; \
		echo "check-reset-x-bad PASS: the check failed on the RTL without the tile_valid reset, as it must"; \
	else \
		tail -5 $$log; \
		echo "check-reset-x-bad FAIL: the check did not fail on the RTL without the tile_valid reset (exit $$status)"; \
		exit 1; \
	fi

# Scan shift
# The kit's cell models come in RVT only, so the LVT and SLVT twins are
# copies with the suffix changed and the shared primitives left out.
SCAN_MACRO_MODELS := tech/models/fakeregfile_64x64.v tech/models/fakeram_256x128.v
SCAN_BENCH := scripts/scan_bench.tcl tests/scan/scan_check.svh
scan_cells := $(CHECKS)/scan/cells

$(scan_cells)/ready: $(PLATFORM)/ready
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM)/verilog/stdcell/empty.v; do \
		name=$$(basename $$model .v); \
		cp $$model $(@D)/$$name.v; \
		for flavour in L SL; do \
			awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
				| sed -E "s/^(\s*module\s+\S+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$flavour/" > $(@D)/$${name}_$$flavour.v; \
		done; \
	done
	touch $@

# $(1) level, $(2) folder, $(3) netlists, $(4) chain list, $(5) partition chain list or -
scan_run = mkdir -p $(2) \
	&& tclsh scripts/scan_bench.tcl $(1) $(firstword $(3)) $(4) $(5) $(2)/scan_tb.sv > $(2)/scan.log 2>&1 \
	&& printf '%s\n' +incdir+tests/scan $(scan_cells)/*.v $(SCAN_MACRO_MODELS) $(3) $(2)/scan_tb.sv > $(2)/files.f \
	&& $(check_run) $(call sim_cmd,$(2)/files.f,scan_tb,1) $(sim_netlist_options) >> $(2)/scan.log 2>&1

# Both levels in folder $(1): $(2) and $(3) the partition's and the top's
# netlists, $(4) and $(5) their chain lists, $(6) the check's name
scan_levels = failed=0; \
	for level in cve_cascade cve_top; do \
		log=$(1)/$$level/scan.log; \
		if [ $$level = cve_top ]; then \
			( $(call scan_run,cve_top,$(1)/cve_top,$(3) $(2),$(5),$(4)) ) && status=0 || status=$$?; \
		else \
			( $(call scan_run,cve_cascade,$(1)/cve_cascade,$(2),$(4),-) ) && status=0 || status=$$?; \
		fi; \
		if [ $$status -eq 0 ] && grep -q "^scan PASS" $$log; then \
			grep "^scan flops" $$log; \
			echo "$(6): $$level: $$(grep -c '^scan scan_in' $$log) chains pass"; \
		else \
			grep "^scan FAIL" $$log 2>/dev/null | head -12 || true; \
			echo "$(6): $$level: fail (exit $$status), see $$log"; \
			failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "$(6) PASS"; else echo "$(6) FAIL"; exit 1; fi

# The broken case swaps the scan inputs of flop 500 on scan_in[2] and flop
# 300 on scan_in[5] in a copy of the partition's netlist $(2), chain list $(3),
# in folder $(1); $(4) is the check's name
scan_broken = rm -rf $(1) && mkdir -p $(1) \
	&& tclsh tests/cases/check_scan_bad.tcl $(3) $(2) $(1)/netlist.v; \
	log=$(1)/scan.log; \
	( $(call scan_run,cve_cascade,$(1),$(1)/netlist.v,$(3),-) ) && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^scan FAIL: scan_in\[2\] reaches scan_out\[2\] through [0-9]* flops" $$log \
		&& grep -q "^scan FAIL: scan_in\[5\] reaches scan_out\[5\]" $$log; then \
		grep "^scan FAIL: scan_in" $$log; \
		echo "$(4) PASS: the check failed on the netlist with two chain links swapped, as it must"; \
	else \
		tail -5 $$log; \
		echo "$(4) FAIL: the check did not fail on the netlist with two chain links swapped (exit $$status)"; \
		exit 1; \
	fi

# The finished netlists, which the sign-off judges and the hand-off carries:
# the flow's in a landing, the sign-off's own with SCAN_SOURCE=signoff. Their
# chain lists keep the stitch's order, each flop found in the finished
# netlist as a scan flop (scripts/scan_chains.tcl).
SCAN_SOURCE ?= flow
ifeq ($(SCAN_SOURCE),signoff)
scan_netlist = $(BUILD)/signoff/$(1)/layout/final.v
else
scan_netlist = $(BUILD)/$(1)/7_final.v
endif
SCAN_DIR := $(CHECKS)/scan_$(SCAN_SOURCE)

$(SCAN_DIR)/%.chains: scripts/scan_chains.tcl $(BUILD)/%/4_place.chains $$(call scan_netlist,$$*)
	@mkdir -p $(@D)
	@tclsh scripts/scan_chains.tcl $* $(BUILD)/$*/4_place.chains $(call scan_netlist,$*) $@.new > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }
	@cat $@.log
	@mv $@.new $@

check-scan: $(scan_cells)/ready $(SCAN_BENCH) $(foreach level,$(LEVELS),$(SCAN_DIR)/$(level).chains)
	@rm -rf $(SCAN_DIR)/cve_cascade $(SCAN_DIR)/cve_top
	@$(call scan_levels,$(SCAN_DIR),$(call scan_netlist,cve_cascade),$(call scan_netlist,cve_top),$(SCAN_DIR)/cve_cascade.chains,$(SCAN_DIR)/cve_top.chains,check-scan ($(SCAN_SOURCE)))

check-scan-bad: $(scan_cells)/ready $(SCAN_BENCH) tests/cases/check_scan_bad.tcl $(SCAN_DIR)/cve_cascade.chains
	@$(call scan_broken,$(SCAN_DIR)/bad,$(call scan_netlist,cve_cascade),$(SCAN_DIR)/cve_cascade.chains,check-scan-bad ($(SCAN_SOURCE)))

# Early check on the placed netlists and the stitch's lists, before any route
scan_placed = $(BUILD)/$(1)/4_place.v $(BUILD)/$(1)/4_place.chains

check-scan-placed: $(scan_cells)/ready $(SCAN_BENCH) $(call scan_placed,cve_cascade) $(call scan_placed,cve_top)
	@rm -rf $(CHECKS)/scan_placed
	@$(call scan_levels,$(CHECKS)/scan_placed,$(BUILD)/cve_cascade/4_place.v,$(BUILD)/cve_top/4_place.v,$(BUILD)/cve_cascade/4_place.chains,$(BUILD)/cve_top/4_place.chains,check-scan-placed)

check-scan-placed-bad: $(scan_cells)/ready $(SCAN_BENCH) tests/cases/check_scan_bad.tcl $(call scan_placed,cve_cascade)
	@$(call scan_broken,$(CHECKS)/scan_placed_bad,$(BUILD)/cve_cascade/4_place.v,$(BUILD)/cve_cascade/4_place.chains,check-scan-placed-bad)

# Threshold mix, at most 35% SLVT per level, on the finished netlists.
# Placement may stand a little above the cap, since repair after the tree
# returns SLVT cells to the flow's own 32% share.
check-vt: scripts/check_vt.tcl $(BUILD)/cve_cascade/7_final.v $(BUILD)/cve_top/7_final.v
	@failed=0; \
	for level in cve_cascade cve_top; do \
		tclsh scripts/check_vt.tcl $$level $(BUILD)/$$level/7_final.v || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "check-vt PASS"; else echo "check-vt FAIL"; exit 1; fi

check-vt-bad: scripts/check_vt.tcl tests/cases/check_vt_over.v
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_vt.tcl vt_over tests/cases/check_vt_over.v > $(CHECKS)/check_vt_bad.log 2>&1 \
		&& status=0 || status=$$?; \
	cat $(CHECKS)/check_vt_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^check_vt FAIL vt_over: SLVT 40.0% of 10 cells" $(CHECKS)/check_vt_bad.log; then \
		echo "check-vt-bad PASS: the check failed on the netlist at 40% SLVT, as it must"; \
	else \
		echo "check-vt-bad FAIL: the check did not fail on the netlist at 40% SLVT (exit $$status)"; \
		exit 1; \
	fi

# Utilization: the partition is held at its scan stage, the rest reported
# (scripts/check_floorplan.tcl holds the placed partition to its own band)
utilization_stages := 1_floorplan 3_scan 4_place

check-utilization: scripts/check_utilization.tcl \
		$(foreach level,$(LEVELS),$(foreach stage,$(utilization_stages),$(BUILD)/$(level)/$(stage).odb))
	@mkdir -p $(CHECKS)/utilization
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach stage,$(utilization_stages), \
	log=$(CHECKS)/utilization/$(level)-$(stage).log; \
	$(call flow_env,$(level)) FLOW_STAGE=$(stage) $(check_run) $(pnr_cmd) scripts/check_utilization.tcl > $$log 2>&1 \
		&& status=0 || status=$$?; \
	grep "^check_utilization" $$log || echo "check-utilization: $(level) $(stage) printed no figure, see $$log"; \
	if [ $$status -ne 0 ] || ! grep -q "^check_utilization $(level) $(stage) " $$log; then failed=1; fi;)) \
	if [ $$failed = 0 ]; then echo "check-utilization PASS"; else echo "check-utilization FAIL"; exit 1; fi

# The broken case takes the partition through floorplan, grid and scan swap
# in a copy of the flow whose outline is sized for 50%
# (tests/cases/check_utilization_bad.tcl).
utilization_bad := $(CHECKS)/utilization_bad
check-utilization-bad: scripts/check_utilization.tcl tests/cases/check_utilization_bad.tcl \
		$(PLATFORM)/ready $(BUILD)/cve_cascade/synth/netlist.done
	@rm -rf $(utilization_bad)
	@mkdir -p $(utilization_bad)
	@cp -r flow $(utilization_bad)/
	@cat tests/cases/check_utilization_bad.tcl >> $(utilization_bad)/flow/config/cve_cascade.tcl
	@for script in floorplan_cve_cascade pdn_cve_cascade scan_swap; do \
		$(call flow_env,cve_cascade) FLOW_RESULTS=$(utilization_bad) $(check_run) $(pnr_cmd) \
			$(utilization_bad)/flow/$$script.tcl > $(utilization_bad)/$$script.log 2>&1 \
			|| { tail -5 $(utilization_bad)/$$script.log; echo "check-utilization-bad FAIL: $$script of the broken case did not run"; exit 1; }; \
	done
	@log=$(utilization_bad)/check.log; \
	$(call flow_env,cve_cascade) FLOW_RESULTS=$(utilization_bad) FLOW_STAGE=3_scan $(check_run) $(pnr_cmd) \
		scripts/check_utilization.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^check_utilization" $$log || true; \
	if [ $$status -ne 0 ] && grep -q "^check_utilization FAIL cve_cascade 3_scan: .*, outside 62% +- 1" $$log; then \
		echo "check-utilization-bad PASS: the check failed on the partition sized for 50%, as it must"; \
	else \
		echo "check-utilization-bad FAIL: the check did not fail on the partition sized for 50% (exit $$status)"; \
		exit 1; \
	fi
