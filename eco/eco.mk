# Release 1.2 change: the input-stall flag, made in metal on the 1.1 layout

# The change is kept as patches to the 1.1 sources, applied to a copy under build/eco.
ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/sources
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_DESIGN := eco/design.json
ECO_COPIED := rtl model tb tests/cases/generate.py

.PHONY: eco-sources eco-synth

# Copy the 1.1 sources and apply the change's patches
$(ECO_DIR)/sources.hash: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.hex' | sort))
$(ECO_SOURCES)/.applied: $(ECO_DIR)/sources.hash
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@if [ -f $(ECO_SOURCES)/tests/cases/generate.py ]; then \
	    cd $(ECO_SOURCES) && python3 tests/cases/generate.py > generate.log 2>&1 || { tail -5 generate.log; exit 1; }; \
	fi
	touch $@
eco-sources: $(ECO_SOURCES)/.applied

# Synthesize the patched copy into the change's reference netlist
ECO_BUILD := $(ECO_DIR)/flow
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN)
eco-synth: eco-sources
	$(ECO_MAKE) synth

# Map the change onto the 1.1 layout's spares by its edit list
ECO_EDITS := eco/stalled.edits
ECO_START := $(BUILD)/5_2_final
ECO_LAYOUT := $(METAL_DIR)/$(basename $(notdir $(ECO_EDITS)))/5_2_final
.PHONY: eco-metal
eco-metal:
	$(MAKE) --no-print-directory metal-eco METAL_EDITS=$(ECO_EDITS) METAL_START=$(ECO_START)

# Prove the patched RTL equal to the reference netlist, and that netlist equal to the changed layout
# The change's synthesis leaves the 128 bits of m_axis_match_tdata without the leaf gates that 1.1 gave
# them, so the layout's proof takes each library clock gate as the enable of its flops.
ECO_SPARES := eco/stalled.spares
.PHONY: eco-equiv
eco-equiv: eco-synth
	$(ECO_MAKE) equiv EQUIV_LAYOUT=$(ECO_LAYOUT) EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_SPARES=$(ECO_SPARES) EQUIV_ROUTED_GATES=as_enables \
	    EQUIV_BASE_NETLIST=$(SYNTH_DIR)/$(TOP).v
