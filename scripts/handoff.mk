# Hand-off of both levels from the layouts of the last make signoff, and the
# memory change record generated from the finished layouts

# The hand-off rebuilds nothing. Its inputs are checked in the recipes and
# are not prerequisites, so that make never reruns a stage of the layout
# under a sign-off that has judged it.
HANDOFF_THREADS := 2
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)
handoff_pnr = $(PNR_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) $(PNR_OPTIONS)

# Sign-off run of each level, and the folders that the flat timing, clock
# and idle-power checks of make signoff read
HANDOFF_RUN_cve_cascade ?= $(BUILD)/signoff/cve_cascade
HANDOFF_RUN_cve_top ?= $(BUILD)/signoff/cve_top
HANDOFF_FLAT_cve_cascade ?= $(BUILD)/signoff/cve_cascade
HANDOFF_FLAT_cve_top ?= $(BUILD)/signoff/cve_top
handoff_folders = $(foreach level,$(LEVELS),--run $(level)=$(HANDOFF_RUN_$(level)) --flat $(level)=$(HANDOFF_FLAT_$(level)))

HANDOFF_SCRIPTS := scripts/handoff.py scripts/handoff_gds.py scripts/handoff_database.tcl scripts/memory_change.py
top_views := $(HANDOFF)/cve_top/abstract/cve_top.lef $(foreach corner,SS TT FF,$(HANDOFF)/cve_top/abstract/cve_top_$(corner).lib)

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_SCRIPTS) flow/write_views.tcl
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)/cve_top/views $(HANDOFF)/cve_top/abstract
	@date +%s > $(HANDOFF_CHECK)/started

# top views, SS first since it writes the LEF
	rm -f $(top_views)
	$(foreach corner,SS FF TT,$(call late_env,cve_top) FLOW_SDC=constraints/cve_top.func.sdc FLOW_THREADS=$(HANDOFF_THREADS) \
		FLOW_CORNER=$(corner) $(handoff_pnr) flow/write_views.tcl > $(HANDOFF_CHECK)/cve_top/views/$(corner).log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECK)/cve_top/views/$(corner).log; exit 1; };)
	@for view in $(top_views); do test -s $$view || { echo "handoff: $$view was not written" >&2; exit 1; }; done

# each database written out again
	$(foreach level,$(LEVELS),HANDOFF_DATABASE=$(BUILD)/$(level)/7_final.odb HANDOFF_CHECK=$(HANDOFF_CHECK)/$(level) \
		$(handoff_pnr) scripts/handoff_database.tcl > $(HANDOFF_CHECK)/$(level).database.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECK)/$(level).database.log; exit 1; };)

# partition inside the top's GDS
	$(KLAYOUT) -zz -rd top_gds=$(BUILD)/cve_top/cve_top.gds -rd partition_gds=$(HANDOFF)/cve_cascade/cve_cascade.gds \
		-rd top=cve_top -rd partition=cve_cascade -rd out=$(HANDOFF_CHECK)/gds.json -r scripts/handoff_gds.py \
		> $(HANDOFF_CHECK)/gds.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/gds.log; exit 1; }
	@grep "^handoff_gds" $(HANDOFF_CHECK)/gds.log

# copies, manifests and their check
	python3 scripts/handoff.py collect --level cve_cascade --build $(BUILD) --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) \
		$(handoff_folders) --database-check $(HANDOFF_CHECK)/cve_cascade
	python3 scripts/handoff.py collect --level cve_top --build $(BUILD) --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) \
		$(handoff_folders) --database-check $(HANDOFF_CHECK)/cve_top --gds-check $(HANDOFF_CHECK)/gds.json
	@echo "handoff: took $$(( $$(date +%s) - $$(cat $(HANDOFF_CHECK)/started) )) s"

# The manifest's check must fail on a tampered copy of a top's hand-off:
# its functional SDC with the clock cut to 700 ps. The arguments are the
# hand-off's name and the target that writes it.
HANDOFF_BAD := $(BUILD)/handoff_bad
define handoff_tampered
	@test -s $(HANDOFF)/$(1)/MANIFEST.json || { echo "$@: no hand-off of $(1), run make $(2) first" >&2; exit 1; }
	@rm -rf $(HANDOFF_BAD)/$(1) $(HANDOFF_BAD)/$(1).verify.log
	@mkdir -p $(HANDOFF_BAD)
	@cp -al $(HANDOFF)/$(1) $(HANDOFF_BAD)/$(1)
	@rm $(HANDOFF_BAD)/$(1)/sdc/cve_top.func.sdc
	@sed 's/^create_clock -name clk -period 740 /create_clock -name clk -period 700 /' $(HANDOFF)/$(1)/sdc/cve_top.func.sdc \
		> $(HANDOFF_BAD)/$(1)/sdc/cve_top.func.sdc
	@! cmp -s $(HANDOFF)/$(1)/sdc/cve_top.func.sdc $(HANDOFF_BAD)/$(1)/sdc/cve_top.func.sdc \
		|| { echo "$@ FAIL: the SDC's clock line was not found"; exit 1; }
	@log=$(HANDOFF_BAD)/$(1).verify.log; \
	python3 scripts/handoff.py verify $(HANDOFF_BAD)/$(1)/MANIFEST.json > $$log 2>&1 && status=0 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] && grep -q "^handoff FAIL $(1): sdc/cve_top.func.sdc has sha256 " $$log \
		&& grep -q "^handoff FAIL $(1): sdc/cve_top.func.sdc: sign-off of $(1) (recorded in its report) read constraints/cve_top.func.sdc with sha256 " $$log; then \
		echo "$@ PASS: the check failed on the tampered SDC, as it must"; \
	else \
		echo "$@ FAIL: the check did not fail as it must on the tampered SDC (exit $$status)"; exit 1; \
	fi
endef

handoff-bad: scripts/handoff.py
	$(call handoff_tampered,cve_top,handoff)

# Memory change record
.PHONY: memory-change check-memory-change check-memory-change-bad
MEMORY_CHANGE := doc/memory_change.rst
memory_change_inputs = $(BUILD)/cve_cascade/7_final.def $(BUILD)/cve_top/7_final.def $(PLATFORM)/ready
memory_change_run = python3 scripts/memory_change.py --partition-def $(BUILD)/cve_cascade/7_final.def \
	--top-def $(BUILD)/cve_top/7_final.def --depth-lef $(PLATFORM)/lef/fakeregfile_64x64.lef \
	--param-lef $(PLATFORM)/lef/fakeram_256x128.lef

memory-change: scripts/memory_change.py $(memory_change_inputs)
	$(memory_change_run) --out $(MEMORY_CHANGE)

check-memory-change: scripts/memory_change.py $(MEMORY_CHANGE) $(memory_change_inputs)
	@mkdir -p $(BUILD)/memory_change
	@$(memory_change_run) --out $(BUILD)/memory_change/memory_change.rst --check $(MEMORY_CHANGE)

# The broken case names buffer B for the first depth macro of u_cascade0 in
# a copy of the committed record
MEMORY_CHANGE_BAD := $(BUILD)/memory_change_bad
check-memory-change-bad: scripts/memory_change.py $(MEMORY_CHANGE) $(memory_change_inputs)
	@rm -rf $(MEMORY_CHANGE_BAD)
	@mkdir -p $(MEMORY_CHANGE_BAD)
	@sed '0,/u_cascade0\/u_depth\.g_slice\[0\]\.u_ram_a\./s//u_cascade0\/u_depth.g_slice[0].u_ram_b./' $(MEMORY_CHANGE) \
		> $(MEMORY_CHANGE_BAD)/edited.rst
	@! cmp -s $(MEMORY_CHANGE) $(MEMORY_CHANGE_BAD)/edited.rst \
		|| { echo "check-memory-change-bad FAIL: the record names no u_cascade0/u_depth.g_slice[0].u_ram_a"; exit 1; }
	@log=$(MEMORY_CHANGE_BAD)/check.log; \
	$(memory_change_run) --out $(MEMORY_CHANGE_BAD)/memory_change.rst --check $(MEMORY_CHANGE_BAD)/edited.rst \
		> $$log 2>&1 && status=0 || status=$$?; \
	grep "^memory_change" $$log || true; \
	if [ $$status -ne 0 ] && grep -q "^memory_change FAIL: .*edited.rst differs from the layouts in 2 lines" $$log \
		&& grep -q "^-   \* - ..u_cascade0/u_depth.g_slice\[0\].u_ram_b.u_macro" $$log; then \
		echo "check-memory-change-bad PASS: the check failed on the edited record, as it must"; \
	else \
		tail -5 $$log; \
		echo "check-memory-change-bad FAIL: the check did not fail as it must on the edited record (exit $$status)"; exit 1; \
	fi

CHECK_TARGETS += check-memory-change check-memory-change-bad
