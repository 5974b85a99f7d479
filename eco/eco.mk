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

# Own checks on the changed layout, with the patched sources and bench and the change's list of spares
# Each runs in a make of its own, with the change's build folder, so that 1.1's reports stay as they are.
ECO_TESTBENCH := $(ECO_SOURCES)/tb
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_1_2
ECO_CHECK_SETTINGS = CHECK_LAYOUT=$(ECO_LAYOUT) CHECK_DIR=$(ECO_DIR)/checks CHECK_SPARES=$(ECO_SPARES) \
    CHECK_BENCH="tb/fakeram_256x64_model.v $(ECO_TESTBENCH)/cep_tb.sv $(ECO_TESTBENCH)/cep_activity_tb.sv" SRAM_LIB=$(SRAM_LIB)
ECO_VIEW_SETTINGS = VIEW_LAYOUT=$(ECO_LAYOUT) VIEW_DIR=$(ECO_DIR)/views VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_NAME="release 1.2"
.PHONY: eco-four-state eco-worst-paths eco-views eco-ir-maps eco-clock-report
eco-check-%: eco-sources
	$(ECO_MAKE) check-$* $(ECO_CHECK_SETTINGS)
# The change keeps the 1.1 placement, so the floorplan check reads its routed DEF against 1.1's start
eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=$(ECO_LAYOUT).def CHECK_SPARES=$(ECO_SPARES)
eco-four-state: eco-sources
	$(ECO_MAKE) four-state FOUR_STATE_RTL=$(ECO_SOURCES)/rtl FOUR_STATE_BENCH=$(ECO_TESTBENCH)/cep_reset_tb.sv
eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths REPORT_LAYOUT=$(ECO_LAYOUT) REPORT_DIR=$(ECO_DIR)/reports \
	    REPORT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics
eco-views eco-ir-maps: eco-%: eco-sources
	$(MAKE) --no-print-directory $* $(ECO_VIEW_SETTINGS) $(ECO_CHECK_SETTINGS)
eco-clock-report:
	@mkdir -p $(ECO_DIR)/reports
	STAGE_INPUT=$(ECO_LAYOUT).odb STAGE_OUTPUT=$(ECO_DIR)/reports/5_2_final SRAM_LIB=$(SRAM_LIB) \
	    $(PNR_REPORT) scripts/clock_report.tcl > $(ECO_DIR)/reports/clock.log 2>&1 || { tail -20 $(ECO_DIR)/reports/clock.log; exit 1; }
	cat $(ECO_DIR)/reports/5_2_final.clock.rpt

# The patched bench on a routed netlist: it passes on the changed one and fails on 1.1's
ECO_NETLIST_TESTS := registers
ECO_NETLIST_RUN = $(call CHECK_SIM_ZERO,cep_tb,-DNETLIST $(CHECK_CELLS) $(1).v tb/fakeram_256x64_model.v $(ECO_TESTBENCH)/cep_tb.sv)
.PHONY: eco-netlist-bench
eco-netlist-bench: eco-sources $(CHECK_CELLS)
	@mkdir -p $(ECO_DIR)/netlist_bench
	@for test in $(ECO_NETLIST_TESTS); do \
	    log=$(ECO_DIR)/netlist_bench/changed_$$test.log; \
	    echo "netlist bench: $$test on $(ECO_LAYOUT).v, log $$log"; \
	    $(call ECO_NETLIST_RUN,$(ECO_LAYOUT)) +test=$$test > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	        grep -m5 "ERROR\|FAIL\|Error" $$log; echo "netlist bench: FAIL, $$test on the changed netlist"; exit 1; fi; \
	    log=$(ECO_DIR)/netlist_bench/base_$$test.log; \
	    echo "netlist bench: $$test on $(ECO_START).v, which must fail, log $$log"; \
	    $(call ECO_NETLIST_RUN,$(ECO_START)) +test=$$test > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "netlist bench: FAIL, $$test passes on the 1.1 netlist too"; exit 1; fi; \
	    grep -m3 "ERROR\|FAIL\|Error" $$log | sed 's/^/  1.1: /'; \
	done
	@echo "netlist bench: PASS, $(ECO_NETLIST_TESTS) pass on the changed netlist and fail on 1.1's"

# Whole sign-off of the change: its layout, the sign-off command and every own check
ECO_SIGNOFF_CHECKS := eco-four-state eco-check-floorplan eco-check-shares eco-check-scan eco-check-power eco-check-enables \
    eco-check-bist eco-check-spares eco-equiv eco-worst-paths eco-views eco-ir-maps eco-clock-report eco-netlist-bench metal-report
.PHONY: eco-signoff metal-report
metal-report:
	@grep -v "^  \|^Edits:" $(dir $(ECO_LAYOUT))metal_eco.rpt
	@grep -q "^slack: PASS" $(dir $(ECO_LAYOUT))timing.rpt
eco-signoff: eco-synth eco-metal
	@mkdir -p build/signoff
	@echo "signoff: release 1.2, log build/signoff/$(TOP)_1_2.log"
	@signoff run signoff/$(TOP)_1_2.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > build/signoff/$(TOP)_1_2.log 2>&1; \
	    echo "sign-off command, release 1.2: exit $$?, $$(tail -1 build/signoff/$(TOP)_1_2.log)" >> $(SIGNOFF_SUMMARY)
	@for check in $(ECO_SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check, log build/signoff/$$check.log"; \
	    if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then \
	        echo "$$check: PASS" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "$$check: FAIL, see build/signoff/$$check.log" >> $(SIGNOFF_SUMMARY); \
	    fi; \
	done

# Picture of the change over the cells of clusters 36 and 51 and the event port
ECO_IMAGE_AREA := 95 105 205 158
.PHONY: eco-image
eco-image: $(ECO_DIR)/change.png
$(ECO_DIR)/change.png: flow/metal_image.tcl flow/read_picture.tcl $(ECO_LAYOUT).def $(ECO_SPARES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_LAYOUT).def LAYOUT_IMAGE=$@ METAL_NETS=$(dir $(ECO_LAYOUT))metal_edit.nets \
	    METAL_SPARES=$(ECO_SPARES) IMAGE_AREA="$(ECO_IMAGE_AREA)" openroad -gui -no_init flow/metal_image.tcl > $(ECO_DIR)/image.log 2>&1
	@grep "^image:" $(ECO_DIR)/image.log
