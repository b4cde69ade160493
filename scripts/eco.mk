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
