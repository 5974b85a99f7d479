# Build of cep_top

TOP := cep_top
# Speed grade: empty for the 1.06 GHz engine, 1200 for the 1.2 GHz grade (make GRADE=1200 ...). Each
# grade has its own design file, constraints, flow settings, sign-off configuration and build folders.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_NAME := $(TOP)$(GRADE_SUFFIX)
GRADES := cep_top cep_top_1200
ifeq ($(filter $(GRADE_NAME),$(GRADES)),)
$(error no speed grade $(GRADE_NAME); the grades are $(GRADES))
endif
BUILD := build/flow$(GRADE_SUFFIX)
SYNTH_DIR := $(BUILD)/synth
LOG := $(BUILD)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc
SHIFT_SDC := constraints/$(GRADE_NAME)_shift.sdc
# The grade's own layout settings follow flow/settings.tcl in every layout session.
GRADE_SETTINGS := $(if $(GRADE),flow/settings$(GRADE_SUFFIX).tcl)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SRAM_LIB := $(BUILD)/fakeram_256x64.lib
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
# OpenROAD's timer reads the port budgets as the sign-off does. Its report sessions go two at a time,
# each on four threads.
TIMER := openroad -exit -no_init
TIMER_SESSIONS := 2

DESIGN ?= design$(GRADE_SUFFIX).json
DESIGN_DEFINES ?= $(shell $(PYTHON) scripts/design_files.py defines $(DESIGN))
# Revision of the design file, the low byte of the ID register
DESIGN_REVISION := $(shell $(PYTHON) scripts/design_files.py revision $(DESIGN))
DESIGN_FILES ?= $(shell $(PYTHON) scripts/design_files.py files $(DESIGN))
DESIGN_INCLUDES ?= $(shell $(PYTHON) scripts/design_files.py inc $(DESIGN))

include tools/tools.mk

.PHONY: all synth place route final image clock-report eco-corners equiv check-floorplan early bumps ci ci-bench ci-flow ci-metal four-state signoff clean-flow views ir-maps FORCE
all: final image

# ID that a model gives at the design file's revision, in hex, with the given bits flipped:
# $(call model_id,model file,mask)
model_id = $(shell $(PYTHON) -c 'import runpy, sys; print("%08x" % (runpy.run_path(sys.argv[1])["id_value"]($(DESIGN_REVISION)) ^ $(2)))' $(1))

# Rewrite a hash file only when the content of its input files or its command changes
# The command is echoed in single quotes, so each quote within it (a define such as 8'h06) is escaped.
define hash_inputs
	@mkdir -p $(dir $@)
	@(sha256sum $(1); echo '$(subst ','\'',$(2))' | sha256sum) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $(notdir $@) changed"; fi
endef

# SRAM view with the specified access energy
$(BUILD)/sram.hash: FORCE
	$(call hash_inputs,flow/sram_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)
$(SRAM_LIB): $(BUILD)/sram.hash
	$(PYTHON) flow/sram_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $@

# Synthesis
$(BUILD)/synth.hash: $(BUILD)/sram.hash FORCE
	$(call hash_inputs,$(DESIGN_FILES) $(wildcard $(addsuffix /*.vh,$(DESIGN_INCLUDES))) $(FUNC_SDC) $(SYNTH_SCRIPTS) $(BUILD)/sram.hash,$(SYNTH_RUN))
$(SYNTH_DIR)/$(TOP).v: $(BUILD)/synth.hash | $(SRAM_LIB)
	@mkdir -p $(LOG)
	rm -rf $(SYNTH_DIR)/sources
	mkdir -p $(SYNTH_DIR)/sources
	cp --parents $(DESIGN_FILES) $(wildcard $(addsuffix /*.vh,$(DESIGN_INCLUDES))) $(SYNTH_DIR)/sources
	$(SYNTH_RUN) > $(LOG)/synth.log 2>&1 || (tail -20 $(LOG)/synth.log; exit 1)
	@grep "FLOW-040\|SEQ-011" $(LOG)/synth.log || true
synth: $(SYNTH_DIR)/$(TOP).v

# Layout stages, each from the database of the one before
STAGES := 1_1_floorplan 1_2_macros 1_3_pins 1_4_taps 1_5_power_grid 1_6_scan_swap \
    2_1_place_global 2_2_scan_stitch 2_3_resize 3_1_clock_tree 3_2_repair_timing 4_1_route_global 4_2_route_detailed \
    4_3_eco 5_1_fill 5_2_final
STAGE_SCRIPT_1_1_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_1_2_macros := flow/macros.tcl
STAGE_SCRIPT_1_3_pins := flow/pins.tcl
STAGE_SCRIPT_1_4_taps := flow/taps.tcl
STAGE_SCRIPT_1_5_power_grid := flow/power_grid.tcl
STAGE_SCRIPT_1_6_scan_swap := flow/scan_swap.tcl
STAGE_SCRIPT_2_1_place_global := flow/place_global.tcl
STAGE_SCRIPT_2_2_scan_stitch := flow/scan_stitch.tcl
STAGE_SCRIPT_2_3_resize := flow/resize.tcl
STAGE_SCRIPT_3_1_clock_tree := flow/clock_tree.tcl
STAGE_SCRIPT_3_2_repair_timing := flow/repair_timing.tcl
STAGE_SCRIPT_4_1_route_global := flow/route_global.tcl
STAGE_SCRIPT_4_2_route_detailed := flow/route_detailed.tcl
STAGE_SCRIPT_4_3_eco := flow/eco.tcl
STAGE_SCRIPT_5_1_fill := flow/fill.tcl
STAGE_SCRIPT_5_2_final := flow/final.tcl
STAGE_EXTRA_2_1_place_global := flow/spares.tcl
STAGE_EXTRA_4_3_eco := flow/recover_leakage.tcl flow/hold_ends.tcl flow/load_def.tcl
STAGE_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/load.tcl flow/save.tcl flow/report.tcl $(FUNC_SDC) $(SHIFT_SDC)

# Give each stage its hash and its database
define stage_rules
$(BUILD)/$(1).hash: $(2) FORCE
	$$(call hash_inputs,$$(STAGE_SCRIPT_$(1)) $$(STAGE_EXTRA_$(1)) $$(STAGE_COMMON) $(2),$$(PNR_COMMAND))
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash | $(3)
	@mkdir -p $(LOG)
	@echo "stage: $(1)"
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(BUILD)/$(1) SRAM_LIB=$(SRAM_LIB) \
	    $$(PNR_RUN) $$(STAGE_SCRIPT_$(1)) > $(LOG)/$(1).log 2>&1 || (tail -30 $(LOG)/$(1).log; exit 1)
	@test -f $$@
endef
$(eval $(call stage_rules,1_1_floorplan,$(BUILD)/synth.hash,$(SYNTH_DIR)/$(TOP).v))
$(foreach index,$(wordlist 2,$(words $(STAGES)),$(shell seq 1 $(words $(STAGES)))),\
    $(eval $(call stage_rules,$(word $(index),$(STAGES)),$(BUILD)/$(word $(shell expr $(index) - 1),$(STAGES)).hash,$(BUILD)/$(word $(shell expr $(index) - 1),$(STAGES)).odb)))

place: $(BUILD)/2_2_scan_stitch.odb
route: $(BUILD)/4_2_route_detailed.odb
final: $(BUILD)/$(TOP).gds

# GDS merged from the routed DEF
$(BUILD)/gds.hash: $(BUILD)/5_2_final.hash FORCE
	$(call hash_inputs,flow/merge_gds.py $(BUILD)/5_2_final.hash)
$(BUILD)/$(TOP).gds: $(BUILD)/gds.hash | $(BUILD)/5_2_final.odb
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(BUILD)/5_2_final.def $@ > $(LOG)/gds.log 2>&1 || (tail -20 $(LOG)/gds.log; exit 1)

# Pictures of the placed and the routed layout
image: $(BUILD)/placed.png $(BUILD)/routed.png
$(BUILD)/placed.png: $(BUILD)/2_2_scan_stitch.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/2_2_scan_stitch.def LAYOUT_IMAGE=$@ \
	    openroad -exit -no_init flow/layout_image.tcl > $(LOG)/placed_image.log 2>&1
$(BUILD)/routed.png: $(BUILD)/5_2_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/5_2_final.def LAYOUT_IMAGE=$@ \
	    openroad -exit -no_init flow/layout_image.tcl > $(LOG)/routed_image.log 2>&1

# Clock skew and insertion delay of the tree, placed and routed
clock-report: $(BUILD)/3_2_repair_timing.odb $(BUILD)/5_2_final.odb
	for stage in 3_2_repair_timing 5_2_final; do \
	    STAGE_INPUT=$(BUILD)/$$stage.odb STAGE_OUTPUT=$(BUILD)/$$stage SRAM_LIB=$(SRAM_LIB) \
	        $(PNR_REPORT) scripts/clock_report.tcl > $(LOG)/$$stage.clock.log 2>&1 || exit 1; \
	    cat $(BUILD)/$$stage.clock.rpt; \
	done

# Slack of the ECO's layout at each corner alone
ECO_CORNERS := slow fast
eco-corners: $(BUILD)/4_3_eco.odb
	for corner in $(ECO_CORNERS); do \
	    STAGE_CORNER=$$corner STAGE_INPUT=$(BUILD)/4_3_eco.odb STAGE_OUTPUT=$(BUILD)/4_3_eco.$$corner SRAM_LIB=$(SRAM_LIB) \
	        $(PNR_REPORT) flow/eco_corners.tcl > $(LOG)/4_3_eco.$$corner.log 2>&1 || { tail -5 $(LOG)/4_3_eco.$$corner.log; exit 1; }; \
	    cat $(BUILD)/4_3_eco.$$corner.rpt; \
	done

# Equivalence of the routed netlist with the RTL, through the synthesized netlist
# The reference is read from the copy of the sources that synthesis took.
# A metal change names the spares that it uses, and may take clock gates as enables in the layout's proof.
EQUIV_LAYOUT ?= $(BUILD)/5_2_final
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_SPARES ?=
EQUIV_ROUTED_GATES ?= as_cells
EQUIV_BASE_NETLIST ?=
equiv: $(EQUIV_LAYOUT).odb
	EQUIV_TOP=$(TOP) EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_LAYOUT).v \
	    EQUIV_SPARES=$(EQUIV_SPARES) EQUIV_ROUTED_GATES=$(EQUIV_ROUTED_GATES) EQUIV_BASE_NETLIST=$(EQUIV_BASE_NETLIST) \
	    EQUIV_SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_HINTS=$(SYNTH_DIR)/hints \
	    EQUIV_FILES="$(SYNTH_FILES)" EQUIV_INCLUDES="$(addprefix $(SYNTH_SOURCES)/,$(DESIGN_INCLUDES))" \
	    EQUIV_LIBS="$(EQUIV_LIBRARIES)" $(EQUIV_RUN)

# An RTL against an earlier release whose function it keeps: the RTL of the release commit, its
# revision ties set to the grade's revision, equals today's synthesized netlist at every output and
# macro pin, and so does today's RTL. An earlier release that was a patch names it in
# RELEASE_EQUIV_PATCH, and registers that today's RTL renamed go in RELEASE_EQUIV_RENAMES as OLD=NEW.
# The interface mends of release 1.5 change the function at the ports, so the proof against release
# 1.4 (b19bdd4) holds up to commit 198817d and is no longer part of make signoff.
RELEASE_EQUIV_DIR := $(BUILD)/release_equiv
RELEASE_EQUIV_COMMIT := b19bdd4
RELEASE_EQUIV_PATCH :=
RELEASE_EQUIV_RENAMES :=
.PHONY: release-equiv
release-equiv: $(SYNTH_DIR)/$(TOP).v
	$(RELEASE_EQUIV_RUN)

# Floorplan and scan targets of the placed layout, or of the routed one that a metal change gives
CHECK_FLOORPLAN_DEF ?= $(BUILD)/2_2_scan_stitch.def
check-floorplan: $(BUILD)/2_2_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py$(CHECK_SPARES_OPTION) --def $(CHECK_FLOORPLAN_DEF) --settings flow/settings.tcl \
	    --start $(BUILD)/1_1_floorplan.def --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Constraints and taps of the placed layout
early: $(BUILD)/2_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_2_scan_stitch.def --out $(BUILD)/signoff-early

# Bump feed points for sign-off
bumps: $(BUILD)/1_5_power_grid.odb
	cp $(BUILD)/1_5_power_grid.bumps.toml signoff/$(TOP).bumps.toml

# Flow checks for continuous integration
ci: ci-bench ci-flow ci-metal ci-grade

# Bench, mutants and coverage of the sign-off command on the sources
ci-bench:
	python3 tests/cases/generate.py --check
	python3 constraints/grades.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

# Four-state run after reset
# The bench expects the ID that the model beside the RTL folder gives.
FOUR_STATE_RTL ?= rtl
FOUR_STATE_BENCH ?= tb/cep_reset_tb.sv
FOUR_STATE_MODEL ?= $(dir $(patsubst %/,%,$(FOUR_STATE_RTL)))model/cep_model.py
FOUR_STATE_ID = $(call model_id,$(FOUR_STATE_MODEL),0)
four-state:
	$(FOUR_STATE_RUN)
ci-flow: place check-floorplan equiv early check-spares
	cmp $(BUILD)/1_5_power_grid.bumps.toml signoff/$(TOP).bumps.toml

# The metal-only stage's trial on the routed layout, and the trial's identifier read from its netlist
# Its sign-off with the frozen check is left to make signoff.
ci-metal: ci-flow
	$(MAKE) --no-print-directory metal-eco METAL_EDITS=$(METAL_TRIAL_EDITS)
	$(MAKE) --no-print-directory metal-sim METAL_EDITS=$(METAL_TRIAL_EDITS) METAL_SIM_ID=$(METAL_TRIAL_ID)

# The 1.2 GHz grade through placement: its early sign-off, the floorplan check and the proof of the
# placed netlist. Its routed checks and metal trial run in make signoff.
.PHONY: ci-grade ci-grade-flow equiv-placed
ci-grade:
	$(MAKE) --no-print-directory GRADE=1200 ci-grade-flow
ci-grade-flow: place check-floorplan equiv-placed early
	cmp $(BUILD)/1_5_power_grid.bumps.toml signoff/$(TOP).bumps.toml
equiv-placed: $(BUILD)/2_2_scan_stitch.odb
	$(MAKE) --no-print-directory equiv EQUIV_LAYOUT=$(BUILD)/2_2_scan_stitch EQUIV_DIR=$(BUILD)/equiv_placed

# Whole sign-off from the sources, of one grade after the other: for each, the layout to GDS, the
# sign-off command and every own check, then the metal-only stage's trial on the result. The grades run
# in turn because each layout takes eight threads and the sign-off command runs one at a time. Each part
# runs to its end, so that the summary lists every miss; make signoff SIGNOFF_FLAGS=--record writes the
# runs' figures to runs/signoff.csv. The worst paths are timed on the sign-off's parasitics. make
# signoff-grade GRADE=... signs off one grade alone. The grades' logs go to build/, which a clean checkout
# lacks, so the target makes it first.
SIGNOFF_DIR := build/signoff$(GRADE_SUFFIX)
SIGNOFF_OUT := $(SIGNOFF_DIR)/$(GRADE_NAME)
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := four-state clock-report eco-corners check-floorplan check-shares check-scan check-power power-breakdown check-enables check-bist check-spares \
    equiv netlist-bench worst-paths views pins-unchanged ir-maps metal-trial
.PHONY: signoff-grade $(addprefix signoff-,$(GRADES)) def-unchanged
signoff:
	@echo "signoff: one grade after the other, summaries build/signoff/summary.txt and build/signoff_1200/summary.txt"
	@mkdir -p build
	@rm -f build/signoff/summary.txt build/signoff_1200/summary.txt
	@status=0; for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory signoff-$$grade SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=$$?; \
	done; \
	for summary in build/signoff/summary.txt build/signoff_1200/summary.txt; do \
	    cat $$summary || echo "signoff: no $$summary, see build/signoff-cep_top.log and build/signoff-cep_top_1200.log"; \
	done; exit $$status
signoff-cep_top:
	@$(MAKE) --no-print-directory signoff-grade GRADE= SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > build/signoff-cep_top.log 2>&1
signoff-cep_top_1200:
	@$(MAKE) --no-print-directory signoff-grade GRADE=1200 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > build/signoff-cep_top_1200.log 2>&1
signoff-grade: final image
	@mkdir -p $(SIGNOFF_DIR)
	@echo "sign-off of $(GRADE_NAME) at $$(git rev-parse --short HEAD)$$(git diff --quiet || echo ' with local changes')" > $(SIGNOFF_SUMMARY)
	@echo "signoff: whole run of $(GRADE_NAME), log $(SIGNOFF_DIR)/$(GRADE_NAME).log"
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_DIR)/$(GRADE_NAME).log 2>&1; \
	    echo "sign-off command: exit $$?, $$(tail -1 $(SIGNOFF_DIR)/$(GRADE_NAME).log)" >> $(SIGNOFF_SUMMARY)
	@for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check, log $(SIGNOFF_DIR)/$$check.log"; \
	    if $(MAKE) --no-print-directory $$check REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	        echo "$$check: PASS" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "$$check: FAIL, see $(SIGNOFF_DIR)/$$check.log" >> $(SIGNOFF_SUMMARY); \
	    fi; \
	done
	@cat $(SIGNOFF_SUMMARY)
	@grep -q "^sign-off command: exit 0, SIGNOFF PASS" $(SIGNOFF_SUMMARY) && ! grep -q FAIL $(SIGNOFF_SUMMARY)

# Routed DEF of the 1.06 GHz engine against release 1.4's, by checksum
# It holds up to commit 198817d. The interface mends of release 1.5 give the engine a new layout, so it
# is no longer part of make signoff.
RELEASE_DEF_SHA256 := 8cfb55c0c455c6e5fe9739adacdf74e5fb818b68cda2ddafef140010ba6e8af4
def-unchanged: $(BUILD)/5_2_final.odb
	@test -z "$(GRADE)" || { echo "def unchanged: FAIL, only the 1.06 GHz engine keeps release 1.4's layout"; exit 1; }
	@found=$$(sha256sum $(BUILD)/5_2_final.def | cut -d' ' -f1); \
	    if [ "$$found" = "$(RELEASE_DEF_SHA256)" ]; then \
	        echo "def unchanged: PASS, $(BUILD)/5_2_final.def has release 1.4's sha256 $$found"; \
	    else \
	        echo "def unchanged: FAIL, $(BUILD)/5_2_final.def has sha256 $$found, release 1.4's is $(RELEASE_DEF_SHA256)"; exit 1; \
	    fi

clean-flow:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
include flow/views.mk
include scripts/reports.mk
include flow/metal.mk
