# Layout flow of each level: floorplan, power grid, scan swap, placement
# Included by the top Makefile, which gives BUILD, STAMPS, PLATFORM, LEVELS,
# the content-stamp rule and the tool names of tools/tools.mk.

FLOW_THREADS ?= 6
PNR_OPTIONS ?=
pnr_cmd = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS) $(PNR_OPTIONS)
OPENROAD ?= openroad
FLOW_STAGES := 1_floorplan 2_pdn 3_scan 4_place

FLOW_COMMON := flow/common.tcl
stage_script_1_floorplan = flow/floorplan_$(1).tcl
stage_script_2_pdn = flow/pdn_$(1).tcl
stage_script_3_scan = flow/scan_swap.tcl
stage_script_4_place = flow/place.tcl flow/scan_stitch.tcl flow/report.tcl scripts/report_placed.tcl
stage_before_2_pdn := 1_floorplan
stage_before_3_scan := 2_pdn
stage_before_4_place := 3_scan

# The top is built from the partition's abstract, and its synthesis times
# the partition by the abstract's slow view.
PARTITION_ABSTRACT := $(BUILD)/cve_cascade/abstract
CASCADE_LIB := $(PARTITION_ABSTRACT)/cve_cascade_SS.lib
flow_blocks_cve_cascade :=
flow_blocks_cve_top := $(PARTITION_ABSTRACT)/cve_cascade.lef $(PARTITION_ABSTRACT)/cve_cascade_SS.lib \
	$(PARTITION_ABSTRACT)/cve_cascade_FF.lib

flow_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM) FLOW_BLOCKS=$(BUILD) \
	FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=$(BUILD)/$(1)/synth/$(1).func.sdc \
	FLOW_THREADS=$(FLOW_THREADS)

.PHONY: flow pictures check-floorplan check-floorplan-bad
flow: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

define flow_rules
# 1_floorplan
needs_$(1)-1_floorplan = $(PLATFORM)/ready $(BUILD)/$(1)/synth/netlist.done $(flow_blocks_$(1))
inputs_$(1)-1_floorplan = $(BUILD)/$(1)/synth/$(1).v $(PLATFORM)/ready $(flow_blocks_$(1)) \
	$(FLOW_COMMON) flow/config/$(1).tcl $(call stage_script_1_floorplan,$(1))

$(BUILD)/$(1)/1_floorplan.odb: $(STAMPS)/$(1)-1_floorplan.sum
	mkdir -p $$(@D)
	$(call flow_env,$(1)) $(pnr_cmd) $(call stage_script_1_floorplan,$(1)) > $(BUILD)/$(1)/1_floorplan.log 2>&1

# 2_pdn, 3_scan and 4_place, each from the database before it
$(foreach stage,2_pdn 3_scan 4_place,
needs_$(1)-$(stage) = $(BUILD)/$(1)/$(stage_before_$(stage)).odb
inputs_$(1)-$(stage) = $(BUILD)/$(1)/$(stage_before_$(stage)).odb $(BUILD)/$(1)/synth/$(1).func.sdc \
	$(flow_blocks_$(1)) $(FLOW_COMMON) flow/config/$(1).tcl $(call stage_script_$(stage),$(1))

$(BUILD)/$(1)/$(stage).odb: $(STAMPS)/$(1)-$(stage).sum
	$(call flow_env,$(1)) $(pnr_cmd) $(firstword $(call stage_script_$(stage),$(1))) > $(BUILD)/$(1)/$(stage).log 2>&1
)

# The placed database also gives the DEF, the netlist and the chain list.
$(BUILD)/$(1)/4_place.def $(BUILD)/$(1)/4_place.v $(BUILD)/$(1)/4_place.chains: $(BUILD)/$(1)/4_place.odb ;

# Equivalence takes the finished netlist, and the early sign-off the placed design.
equiv_netlist_$(1) := $(BUILD)/$(1)/7_final.v
equiv_scan_$(1) := stitched
early_input_$(1) := $(BUILD)/$(1)/4_place.def

# picture
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/4_place.def flow/picture.tcl flow/config/$(1).tcl $(flow_blocks_$(1))
	$(call flow_env,$(1)) FLOW_STAGE=4_place QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

# floorplan and scan targets
check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	$(call flow_env,$(1)) FLOW_STAGE=4_place $(pnr_cmd) scripts/check_floorplan.tcl \
		> $(BUILD)/$(1)/check_floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@grep "^check_floorplan" $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# Partition abstract: the LEF and each corner's timing view, a session a corner
needs_cve_cascade-abstract = $(BUILD)/cve_cascade/4_place.odb
inputs_cve_cascade-abstract = $(BUILD)/cve_cascade/4_place.odb $(BUILD)/cve_cascade/synth/cve_cascade.func.sdc \
	$(FLOW_COMMON) flow/config/cve_cascade.tcl flow/write_abstract.tcl

$(PARTITION_ABSTRACT)/cve_cascade.lef: $(STAMPS)/cve_cascade-abstract.sum
	$(call flow_env,cve_cascade) FLOW_CORNER=SS $(pnr_cmd) flow/write_abstract.tcl > $(BUILD)/cve_cascade/abstract_SS.log 2>&1
	$(call flow_env,cve_cascade) FLOW_CORNER=FF $(pnr_cmd) flow/write_abstract.tcl > $(BUILD)/cve_cascade/abstract_FF.log 2>&1
	$(call flow_env,cve_cascade) FLOW_CORNER=TT $(pnr_cmd) flow/write_abstract.tcl > $(BUILD)/cve_cascade/abstract_TT.log 2>&1

$(PARTITION_ABSTRACT)/cve_cascade_SS.lib $(PARTITION_ABSTRACT)/cve_cascade_FF.lib $(PARTITION_ABSTRACT)/cve_cascade_TT.lib: $(PARTITION_ABSTRACT)/cve_cascade.lef ;

# The check must fail on the placed partition under broken settings
# (tests/cases/check_floorplan_bad.tcl), and name both faults.
check-floorplan-bad: $(BUILD)/cve_cascade/4_place.odb
	mkdir -p $(BUILD)/check_bad
	$(call flow_env,cve_cascade) FLOW_STAGE=4_place FLOW_CHECK_SETTINGS=tests/cases/check_floorplan_bad.tcl \
		$(pnr_cmd) scripts/check_floorplan.tcl > $(BUILD)/check_bad/check_floorplan.log 2>&1 && status=0 || status=$$?; \
	log=$(BUILD)/check_bad/check_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q "^check_floorplan FAIL" $$log \
		&& grep -q "^check_floorplan: routing: signals route up to M7" $$log \
		&& grep -q "^check_floorplan: macros: .* is R90" $$log; then \
		echo "check-floorplan-bad: the check failed on the broken settings, as it must"; \
	else \
		tail -20 $$log; \
		echo "check-floorplan-bad: the check did not fail as it must (exit $$status)" >&2; exit 1; \
	fi

CHECK_TARGETS += check-floorplan check-floorplan-bad

# Clock tree, routing, the ECO on the routed layout and the finished layout,
# each stage from the database before it. The partition's finished views and
# GDS are handed over in HANDOFF, and the top's stages take the partition by
# these routed views.
HANDOFF := $(BUILD)/handoff
LATE_STAGES := 5_cts 6_route 6_eco 6_recover 7_final
late_common := flow/late_stages.tcl flow/report_stage.tcl scripts/report_placed.tcl $(PNR_HOOKS)
stage_script_5_cts = flow/cts.tcl $(late_common)
stage_script_6_route = flow/route.tcl $(late_common)
stage_script_6_eco = flow/eco.tcl flow/clock_trim.tcl $(late_common)
stage_script_6_recover = flow/recover.tcl flow/clock_trim.tcl $(late_common)
stage_script_7_final = flow/final.tcl $(late_common)
stage_before_5_cts := 4_place
stage_before_6_route := 5_cts
stage_before_6_eco := 6_route
stage_before_6_recover := 6_eco
stage_before_7_final := 6_recover
# The ECO also reads the routed extraction and the router's report.
stage_reads_6_eco := 6_route.spef 6_route_drc.rpt
# Recovery starts from the ECO's extraction and router report.
stage_reads_6_recover := 6_eco.spef 6_eco_drc.rpt
late_env = $(call flow_env,$(1)) FLOW_BLOCKS=$(HANDOFF) FLOW_HANDOFF=$(HANDOFF) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PENDING=signoff/pending

PARTITION_VIEWS := $(HANDOFF)/cve_cascade/abstract
late_blocks_cve_cascade :=
late_blocks_cve_top := $(PARTITION_VIEWS)/cve_cascade.lef $(PARTITION_VIEWS)/cve_cascade_SS.lib \
	$(PARTITION_VIEWS)/cve_cascade_FF.lib

# GDS: the platform's cells, and the partition's own GDS at the top. The
# memory models have no layout and stay empty.
KLAYOUT ?= klayout
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
# The lists are expanded only in the recipe, since the platform's files do
# not exist yet when a clean checkout reads this file.
gds_sources_cve_cascade = $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
gds_sources_cve_top = $(gds_sources_cve_cascade) $(HANDOFF)/cve_cascade/cve_cascade.gds
gds_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef $(late_blocks_$(1))

.PHONY: cts route eco recover final
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_eco.odb)
recover: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_recover.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).gds) $(PARTITION_VIEWS)/cve_cascade.lef

define late_rules
$(foreach stage,$(LATE_STAGES),
needs_$(1)-$(stage) = $(BUILD)/$(1)/$(stage_before_$(stage)).odb $(late_blocks_$(1))
inputs_$(1)-$(stage) = $(BUILD)/$(1)/$(stage_before_$(stage)).odb $(BUILD)/$(1)/synth/$(1).func.sdc \
	$(late_blocks_$(1)) $(FLOW_COMMON) flow/config/$(1).tcl $(call stage_script_$(stage),$(1)) \
	$(addprefix $(BUILD)/$(1)/,$(stage_reads_$(stage)))

$(BUILD)/$(1)/$(stage).odb: $(STAMPS)/$(1)-$(stage).sum
	$(call late_env,$(1)) $(pnr_cmd) $(firstword $(call stage_script_$(stage),$(1))) > $(BUILD)/$(1)/$(stage).log 2>&1
)

$(BUILD)/$(1)/6_route.spef $(BUILD)/$(1)/6_route_drc.rpt: $(BUILD)/$(1)/6_route.odb ;
$(BUILD)/$(1)/6_eco.spef: $(BUILD)/$(1)/6_eco.odb ;
$(BUILD)/$(1)/6_eco_drc.rpt: $(BUILD)/$(1)/6_eco.odb ;
$(BUILD)/$(1)/6_recover.spef: $(BUILD)/$(1)/6_recover.odb ;

$(BUILD)/$(1)/7_final.def $(BUILD)/$(1)/7_final.v $(BUILD)/$(1)/7_final.spef: $(BUILD)/$(1)/7_final.odb ;

$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/7_final.def flow/picture.tcl flow/config/$(1).tcl $(late_blocks_$(1))
	$(call late_env,$(1)) FLOW_STAGE=7_final FLOW_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/7_final.def flow/stream_gds.py $(filter $(HANDOFF)/%,$(gds_sources_$(1)))
	$(KLAYOUT) -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def=$(BUILD)/$(1)/7_final.def \
		-rd lefs="$$(call gds_lefs,$(1))" -rd gds="$$(gds_sources_$(1))" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
		-rd top=$(1) -rd out=$$@ -r flow/stream_gds.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail $(BUILD)/$(1)/gds.log; exit 1; }
	@test -s $$@ || { tail $(BUILD)/$(1)/gds.log; echo "$$@ was not written" >&2; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# Partition hand-off: LEF, a timing view per corner in a session of its own,
# GDS and netlist of the finished layout
needs_cve_cascade-views = $(BUILD)/cve_cascade/7_final.odb
inputs_cve_cascade-views = $(BUILD)/cve_cascade/7_final.odb $(BUILD)/cve_cascade/7_final.spef \
	$(BUILD)/cve_cascade/synth/cve_cascade.func.sdc \
	$(FLOW_COMMON) flow/config/cve_cascade.tcl flow/write_views.tcl

$(PARTITION_VIEWS)/cve_cascade.lef: $(STAMPS)/cve_cascade-views.sum
	mkdir -p $(@D)
	$(foreach corner,SS FF TT,$(call late_env,cve_cascade) FLOW_CORNER=$(corner) $(pnr_cmd) flow/write_views.tcl \
		> $(BUILD)/cve_cascade/views_$(corner).log 2>&1 &&) true

$(PARTITION_VIEWS)/cve_cascade_SS.lib $(PARTITION_VIEWS)/cve_cascade_FF.lib $(PARTITION_VIEWS)/cve_cascade_TT.lib: \
	$(PARTITION_VIEWS)/cve_cascade.lef ;

$(HANDOFF)/cve_cascade/cve_cascade.gds: $(BUILD)/cve_cascade/cve_cascade.gds $(BUILD)/cve_cascade/7_final.v
	mkdir -p $(@D)
	cp $(BUILD)/cve_cascade/cve_cascade.gds $(BUILD)/cve_cascade/7_final.v $(@D)/

# The top's sign-off configuration names the partition's hand-off views
early-cve_top: $(PARTITION_VIEWS)/cve_cascade.lef $(HANDOFF)/cve_cascade/cve_cascade.gds
