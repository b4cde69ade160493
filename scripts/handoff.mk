# Hand-off of both levels, and the memory change record generated from the
# finished layouts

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
