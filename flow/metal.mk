# Metal-only changes of cep_top

# Edit list and start layout, given without suffix
# make metal-eco METAL_EDITS=flow/metal/NAME.edits writes build/metal/NAME/.
METAL_EDITS ?=
METAL_START ?= $(BUILD)/5_2_final
# The SRAM view is the one that the start was timed with, read where it lies beside the start.
METAL_SRAM_LIB ?= $(dir $(METAL_START))$(notdir $(SRAM_LIB))
METAL_DIR := build/metal$(GRADE_SUFFIX)
METAL_NAME = $(basename $(notdir $(METAL_EDITS)))
METAL_OUT = $(METAL_DIR)/$(METAL_NAME)
METAL_LOG = $(METAL_OUT)/logs
METAL_CORNERS := slow fast
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_save.tcl flow/metal_eco.py tools/stage_checks.tcl

.PHONY: metal-eco metal-signoff metal-sim metal-trial

# Stop early without an edit list or a start
metal-check-inputs:
	@test -n "$(METAL_EDITS)" -a -f "$(METAL_EDITS)" || { echo "metal eco: FAIL, no edit list '$(METAL_EDITS)'"; exit 1; }
	@test -f $(METAL_START).odb -a -f $(METAL_START).def -a -f $(METAL_START).v || { echo "metal eco: FAIL, no $(METAL_START).odb, .def and .v"; exit 1; }
	@test -f $(METAL_SRAM_LIB) || { echo "metal eco: FAIL, no SRAM view $(METAL_SRAM_LIB)"; exit 1; }
.PHONY: metal-check-inputs

# Rerun the change when the edits, the start or a script changes
$(METAL_OUT)/metal.hash: metal-check-inputs FORCE
	$(call hash_inputs,$(METAL_EDITS) $(METAL_START).odb $(METAL_START).def $(METAL_SCRIPTS) $(STAGE_COMMON),$(PNR_METAL_ROUTE) $(METAL_START))

# Edit, route the touched nets with every other wire held, splice, and hold the result to its start
# The result takes the flow's file names only once the comparison passes.
$(METAL_OUT)/5_2_final.odb: $(METAL_OUT)/metal.hash
	@rm -f $(METAL_OUT)/5_2_final.* $(METAL_OUT)/$(TOP).gds $(METAL_OUT)/timing.rpt $(METAL_OUT)/compare.rpt
	@mkdir -p $(METAL_LOG)
	@echo "metal eco: $(METAL_EDITS) on $(METAL_START), logs in $(METAL_LOG)"
	STAGE_INPUT=$(METAL_START).odb STAGE_OUTPUT=$(METAL_OUT)/metal_edit METAL_EDITS=$(METAL_EDITS) \
	    $(PNR_RUN) flow/metal_eco.tcl > $(METAL_LOG)/metal_edit.log 2>&1 \
	    || { grep "^metal eco:\|Error" $(METAL_LOG)/metal_edit.log; echo "metal eco: FAIL"; exit 1; }
	@grep "^metal eco:" $(METAL_LOG)/metal_edit.log
	STAGE_INPUT=$(METAL_OUT)/metal_edit.def STAGE_OUTPUT=$(METAL_OUT)/metal_route METAL_NETS=$(METAL_OUT)/metal_edit.nets \
	    $(PNR_METAL_ROUTE) flow/metal_route.tcl > $(METAL_LOG)/metal_route.log 2>&1 \
	    || { grep "^metal route:\|Error" $(METAL_LOG)/metal_route.log; tail -5 $(METAL_LOG)/metal_route.log; echo "metal eco: FAIL"; exit 1; }
	@grep "^metal route:" $(METAL_LOG)/metal_route.log
	$(PYTHON) flow/metal_eco.py splice --edited $(METAL_OUT)/metal_edit.def --routed $(METAL_OUT)/metal_route.def \
	    --nets $(METAL_OUT)/metal_edit.nets --out $(METAL_OUT)/metal_splice.def
	STAGE_INPUT=$(METAL_OUT)/metal_splice.def STAGE_OUTPUT=$(METAL_OUT)/metal_save METAL_DONT_TOUCH=$(METAL_OUT)/metal_edit.dont_touch \
	    $(PNR_RUN) flow/metal_save.tcl > $(METAL_LOG)/metal_save.log 2>&1 || { tail -20 $(METAL_LOG)/metal_save.log; exit 1; }
	@grep "^metal save:" $(METAL_LOG)/metal_save.log
	$(PYTHON) flow/metal_eco.py compare --start $(METAL_START).def --result $(METAL_OUT)/metal_save.def \
	    --nets $(METAL_OUT)/metal_edit.nets --report $(METAL_OUT)/compare.rpt
	for suffix in def v odb; do mv $(METAL_OUT)/metal_save.$$suffix $(METAL_OUT)/5_2_final.$$suffix; done

# GDS merged from the changed DEF
$(METAL_OUT)/$(TOP).gds: $(METAL_OUT)/5_2_final.odb flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(METAL_OUT)/5_2_final.def $@ > $(METAL_LOG)/gds.log 2>&1 \
	    || { tail -20 $(METAL_LOG)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(METAL_LOG)/gds.log

# Slack before and after the change, one mode at one corner a session
# Each run is named by its layout and scene, and the runs go two at a time.
METAL_SCENES := $(foreach mode,func shift,$(foreach corner,$(METAL_CORNERS),$(mode)_$(corner)))
METAL_TIMING_RUNS := $(foreach layout,before after,$(addprefix $(METAL_OUT)/$(layout).,$(addsuffix .rpt,$(METAL_SCENES))))
$(METAL_OUT)/timing.rpt: $(METAL_OUT)/5_2_final.odb flow/metal_timing.tcl flow/load_def.tcl flow/metal_eco.py
	@rm -f $(METAL_TIMING_RUNS)
	$(MAKE) --no-print-directory -j $(TIMER_SESSIONS) $(METAL_TIMING_RUNS)
	$(PYTHON) flow/metal_eco.py slack --before $(filter $(METAL_OUT)/before.%,$(METAL_TIMING_RUNS)) \
	    --after $(filter $(METAL_OUT)/after.%,$(METAL_TIMING_RUNS)) --report $@.new
	mv $@.new $@
$(METAL_TIMING_RUNS): $(METAL_OUT)/%.rpt: | $(METAL_OUT)/5_2_final.odb
	@run=$*; scene=$${run#*.}; layout=$(METAL_OUT)/5_2_final; \
	    if [ "$${run%%.*}" = before ]; then layout=$(METAL_START); fi; \
	    echo "metal timing: $$layout.def in mode $${scene%_*} at the $${scene#*_} corner, log $(METAL_LOG)/$*.log"; \
	    STAGE_MODE=$${scene%_*} STAGE_CORNER=$${scene#*_} STAGE_INPUT=$$layout.def STAGE_OUTPUT=$(METAL_OUT)/$* \
	        SRAM_LIB=$(METAL_SRAM_LIB) METAL_NETS=$(METAL_OUT)/metal_edit.nets $(TIMER) flow/metal_timing.tcl \
	        > $(METAL_LOG)/$*.log 2>&1 || { tail -5 $(METAL_LOG)/$*.log; exit 1; }

# Whole stage, with its summary
metal-eco: $(METAL_OUT)/$(TOP).gds $(METAL_OUT)/timing.rpt
	@{ echo "Metal change $(METAL_EDITS) on $(METAL_START)"; echo; echo "Edits:"; sed 's/^/  /' $(METAL_OUT)/metal_edit.rpt; \
	    echo; cat $(METAL_OUT)/compare.rpt; echo; cat $(METAL_OUT)/timing.rpt; } > $(METAL_OUT)/metal_eco.rpt
	@echo "metal eco: PASS, $(METAL_OUT)/5_2_final.odb, .def, .v and $(TOP).gds, report $(METAL_OUT)/metal_eco.rpt"

# Sign-off of the change against its start
METAL_SIGNOFF_CHECKS ?= frozen,timing,routing,drc,lvs,placement,grid,macros,structure
METAL_SIGNOFF_OUT ?= $(METAL_DIR)/signoff
metal-signoff: metal-eco
	@echo "metal signoff: --only $(METAL_SIGNOFF_CHECKS), log $(METAL_SIGNOFF_OUT).log"
	signoff run signoff/$(GRADE_NAME)_metal.toml -j 8 -D build=$(METAL_OUT) -D start=$(METAL_START).def \
	    --only $(METAL_SIGNOFF_CHECKS) --out $(METAL_SIGNOFF_OUT) > $(METAL_SIGNOFF_OUT).log 2>&1; \
	    status=$$?; cat $(METAL_SIGNOFF_OUT).log; exit $$status

# Identifier read over the configuration port of a gate-level netlist
# make metal-sim METAL_SIM_NETLIST=FILE.v METAL_SIM_ID=HEX
METAL_SIM_NETLIST ?= $(METAL_OUT)/5_2_final.v
METAL_SIM_ID ?=
METAL_SIM_LOG ?= $(METAL_DIR)/sim/$(notdir $(basename $(METAL_SIM_NETLIST)))_$(METAL_SIM_ID).log
metal-sim: $(CHECK_CELLS)
	@test -n "$(METAL_SIM_ID)" || { echo "metal sim: FAIL, METAL_SIM_ID gives no expected identifier"; exit 1; }
	@test -f $(METAL_SIM_NETLIST) || { echo "metal sim: FAIL, no netlist $(METAL_SIM_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(METAL_SIM_LOG))
	@echo "metal sim: $(METAL_SIM_NETLIST) against $(METAL_SIM_ID), log $(METAL_SIM_LOG)"
	$(call CHECK_SIM,cep_revision_tb,$(CHECK_CELLS) tb/fakeram_256x64_model.v $(METAL_SIM_NETLIST) tb/cep_revision_tb.sv \
	    +expected_id=$(METAL_SIM_ID)) > $(METAL_SIM_LOG) 2>&1; status=$$?; \
	    grep "^ID reads\|^ERROR\|^REVISION" $(METAL_SIM_LOG); \
	    test $$status -eq 0 && grep -q "^REVISION PASS" $(METAL_SIM_LOG)

# Trial on the revision: bit 7 flipped, signed off, its spares and pairs checked, and read back
# The unchanged netlist must fail against the new identifier, or the read proves nothing. The
# identifier is the model's at the design file's revision with bit 7 flipped, so it follows each
# release's and each grade's revision and is never one that a release takes, since the revisions
# count up from 0x01 and stay below 0x80.
METAL_TRIAL_EDITS := flow/metal/revision_bit7.edits
METAL_TRIAL_ID = $(call model_id,model/cep_model.py,0x80)
metal-trial:
	@test -n "$(METAL_TRIAL_ID)" || { echo "metal trial: FAIL, no identifier from model/cep_model.py"; exit 1; }
	@echo "metal trial: $(METAL_TRIAL_EDITS) on $(METAL_START), expected identifier $(METAL_TRIAL_ID)"
	$(MAKE) --no-print-directory metal-signoff METAL_EDITS=$(METAL_TRIAL_EDITS) METAL_START=$(METAL_START)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(METAL_DIR)/$(basename $(notdir $(METAL_TRIAL_EDITS)))/5_2_final
	$(MAKE) --no-print-directory metal-sim METAL_EDITS=$(METAL_TRIAL_EDITS) METAL_SIM_ID=$(METAL_TRIAL_ID)
	@if $(MAKE) --no-print-directory metal-sim METAL_SIM_NETLIST=$(METAL_START).v METAL_SIM_ID=$(METAL_TRIAL_ID) \
	        METAL_SIM_LOG=$(METAL_DIR)/sim/unchanged_$(METAL_TRIAL_ID).log; then \
	    echo "metal trial: FAIL, the unchanged netlist $(METAL_START).v reads $(METAL_TRIAL_ID) too"; exit 1; \
	else \
	    echo "metal trial: the unchanged netlist fails against $(METAL_TRIAL_ID), as it must"; \
	fi
	@echo "metal trial: PASS"
