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
