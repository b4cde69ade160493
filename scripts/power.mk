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
