# Hand-off views of cep_top

# Layout under view, given without suffix; the routed one by default
VIEW_LAYOUT ?= $(BUILD)/5_2_final
VIEW_SRAM_LIB ?= $(SRAM_LIB)
VIEW_DIR ?= $(BUILD)/views
VIEW_NAME ?= routed layout
VIEW_LOG = $(VIEW_DIR)/logs
VIEW_IR = $(VIEW_DIR)/ir
VIEW_CORNERS := slow typical fast
VIEW_RAILS := VDD VSS
VIEW_INPUTS = $(VIEW_LAYOUT).odb $(VIEW_SRAM_LIB) flow/settings.tcl flow/load.tcl flow/view_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)

VIEW_LEF = $(VIEW_DIR)/$(TOP).lef
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_NETLIST = $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v $(VIEW_DIR)/$(TOP).spef \
    $(VIEW_DIR)/$(TOP).func.sdc $(VIEW_DIR)/$(TOP).shift.sdc
VIEW_PINS = $(VIEW_DIR)/$(TOP)_pins.csv
VIEW_GDS = $(VIEW_DIR)/$(TOP).gds
VIEW_IR_FIGURES = $(VIEW_IR)/$(TOP).ir.tsv $(foreach rail,$(VIEW_RAILS),$(VIEW_IR)/$(TOP).$(rail).voltage.csv)
VIEW_IR_IMAGES = $(foreach rail,$(VIEW_RAILS),$(VIEW_IR)/ir_$(rail).png)

# One session on the layout: $(call view_session,script,output prefix,corner,log,more variables)
define view_session
	@mkdir -p $(VIEW_LOG) $(dir $(2))
	@echo "views: $(1) on $(VIEW_LAYOUT).odb at the $(3) corner, log $(4)"
	STAGE_CORNER=$(3) STAGE_INPUT=$(VIEW_LAYOUT).odb STAGE_OUTPUT=$(2) SRAM_LIB=$(VIEW_SRAM_LIB) $(5) \
	    $(PNR_REPORT) $(1) > $(4) 2>&1 || (tail -30 $(4); echo "views: FAIL, $(1) ended with an error"; exit 1)
endef

# Stop unless every output is there and holds something: $(call view_outputs,files)
define view_outputs
	@for file in $(1); do \
	    test -s $$file || { echo "views: FAIL, $$file is missing or empty"; exit 1; }; \
	done
endef

# LEF abstract, checked against the layout's pins
$(VIEW_LEF): flow/view_abstract.tcl $(VIEW_INPUTS)
	$(call view_session,flow/view_abstract.tcl,$(VIEW_DIR)/$(TOP),slow,$(VIEW_LOG)/abstract.log)
	@grep "^abstract:" $(VIEW_LOG)/abstract.log
	$(call view_outputs,$@)

# Liberty timing model, one corner a session, with the clock arrivals and unannotated drivers of its corner
$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.arrivals $(VIEW_DIR)/$(TOP)_%.unannotated.tsv: flow/view_timing.tcl $(VIEW_INPUTS)
	$(call view_session,flow/view_timing.tcl,$(VIEW_DIR)/$(TOP)_$*,$*,$(VIEW_LOG)/timing_$*.log)
	@grep "^timing model:" $(VIEW_LOG)/timing_$*.log
	$(call view_outputs,$(VIEW_DIR)/$(TOP)_$*.lib $(VIEW_DIR)/$(TOP)_$*.arrivals $(VIEW_DIR)/$(TOP)_$*.unannotated.tsv)

# Netlists, the constraints of each mode and the parasitics
$(VIEW_NETLIST) &: flow/view_netlist.tcl $(VIEW_INPUTS)
	$(call view_session,flow/view_netlist.tcl,$(VIEW_DIR)/$(TOP),slow,$(VIEW_LOG)/netlist.log)
	$(call view_outputs,$(VIEW_NETLIST))

# Pin order along the die's edges
$(VIEW_PINS): scripts/pin_order.py $(VIEW_LAYOUT).def
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py --def $(VIEW_LAYOUT).def --out $@
	$(call view_outputs,$@)

# GDS: the flow's own for its routed result, else merged from the layout's DEF
ifeq ($(VIEW_LAYOUT),$(BUILD)/5_2_final)
$(VIEW_GDS): $(BUILD)/$(TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@
	$(call view_outputs,$@)
else
$(VIEW_GDS): flow/merge_gds.py $(VIEW_LAYOUT).def
	@mkdir -p $(VIEW_LOG)
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(VIEW_LAYOUT).def $@ > $(VIEW_LOG)/gds.log 2>&1 \
	    || (tail -20 $(VIEW_LOG)/gds.log; echo "views: FAIL, the GDS merge ended with an error"; exit 1)
	$(call view_outputs,$@)
endif

# Constraints of the block's ports at a chip top, filled in with the clock arrivals of the slow and fast models
VIEW_CHIP_SDC = $(VIEW_DIR)/$(TOP).chip.sdc
VIEW_ARRIVALS = $(VIEW_DIR)/$(TOP)_slow.arrivals $(VIEW_DIR)/$(TOP)_fast.arrivals
$(VIEW_CHIP_SDC): flow/view_chip.tcl constraints/$(TOP)_chip.sdc.in $(VIEW_ARRIVALS)
	@mkdir -p $(VIEW_LOG)
	@echo "views: flow/view_chip.tcl with the arrivals of the slow and the fast model, log $(VIEW_LOG)/chip.log"
	STAGE_INPUT=$(VIEW_LAYOUT).odb STAGE_OUTPUT=$(VIEW_DIR)/$(TOP) \
	    $(PNR_REPORT) flow/view_chip.tcl > $(VIEW_LOG)/chip.log 2>&1 \
	    || (tail -30 $(VIEW_LOG)/chip.log; echo "views: FAIL, flow/view_chip.tcl ended with an error"; exit 1)
	@grep "^chip constraints:" $(VIEW_LOG)/chip.log
	$(call view_outputs,$@)

# Port timing of the slow and fast models under those constraints, in a top that holds the block alone
# check-ports judges the views as they stand and never starts a layout session.
VIEW_PORTS = $(VIEW_DIR)/ports/ports.tsv
VIEW_PORT_CHECK = CHECK_PORTS_SLOW=$(VIEW_DIR)/$(TOP)_slow.lib CHECK_PORTS_FAST=$(VIEW_DIR)/$(TOP)_fast.lib \
    CHECK_PORTS_SDC=$(VIEW_CHIP_SDC) CHECK_PORTS_OUT=$(VIEW_DIR)/ports $(PNR_REPORT) scripts/check_ports.tcl
$(VIEW_PORTS): scripts/check_ports.tcl $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/$(TOP)_fast.lib $(VIEW_CHIP_SDC)
	$(VIEW_PORT_CHECK) || (rm -f $@; exit 1)

# Pins of the layout against the engine's committed pin order, name by name with side, layer and place
# Both grades keep the outline and pins of the 1.06 GHz engine, so either fits the same slot.
.PHONY: check-ports pins-unchanged
pins-unchanged: $(VIEW_PINS)
	@if cmp -s $(VIEW_PINS) doc/cep_top_pins.csv; then \
	    echo "pins unchanged: PASS, $$(($$(wc -l < $(VIEW_PINS)) - 1)) pins of $(VIEW_PINS) stand as doc/cep_top_pins.csv gives them"; \
	else \
	    diff doc/cep_top_pins.csv $(VIEW_PINS) | head -10; echo "pins unchanged: FAIL, $(VIEW_PINS) differs from doc/cep_top_pins.csv"; exit 1; \
	fi
check-ports:
	$(VIEW_PORT_CHECK)

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_NETLIST) $(VIEW_PINS) $(VIEW_CHIP_SDC) $(VIEW_PORTS)
	$(call view_outputs,$^)
	@echo "views: $(VIEW_NAME) from $(VIEW_LAYOUT), in $(VIEW_DIR)"
	@ls -l $^

# Activity of the bench's full-load run on the layout's netlist
VIEW_ACTIVITY = $(VIEW_IR)/full_load.saif
VIEW_NETLIST_RUN = $(call CHECK_SIM_ZERO,cep_activity_tb,-DNETLIST $(CHECK_CELLS) $(VIEW_LAYOUT).v $(CHECK_BENCH))
$(VIEW_ACTIVITY): scripts/ir_activity.py scripts/bench_sim.py $(CHECK_CELLS) $(VIEW_LAYOUT).v $(CHECK_BENCH) $(DESIGN) $(FUNC_SDC)
	$(PYTHON) scripts/ir_activity.py --design $(DESIGN) --sdc $(FUNC_SDC) \
	    --runner "simulator=$(VIEW_NETLIST_RUN)" --activity '$(CHECK_SIM_ACTIVITY)' \
	    --activity-scope $(CHECK_ACTIVITY_SCOPE) --test full_load --out $@
	$(call view_outputs,$@)

# Static drop of each rail at the slow corner, fed at the bumps
VIEW_IR_SETTINGS = IR_SPEF=$(VIEW_DIR)/$(TOP).spef IR_ACTIVITY=$(VIEW_ACTIVITY) \
    IR_ACTIVITY_SCOPE=$(subst .,/,$(CHECK_ACTIVITY_SCOPE)) IR_BUMPS=signoff/$(TOP).bumps.toml
$(VIEW_IR_FIGURES) &: flow/ir_map.tcl $(VIEW_INPUTS) $(VIEW_DIR)/$(TOP).spef $(VIEW_ACTIVITY) signoff/$(TOP).bumps.toml
	$(call view_session,flow/ir_map.tcl,$(VIEW_IR)/$(TOP),slow,$(VIEW_LOG)/ir.log,$(VIEW_IR_SETTINGS))
	@grep "^ir:" $(VIEW_LOG)/ir.log
	$(call view_outputs,$(VIEW_IR_FIGURES))

# Map of each rail
$(VIEW_IR)/ir_%.png: scripts/ir_image.py $(VIEW_IR_FIGURES) $(VIEW_LAYOUT).def signoff/$(TOP).bumps.toml
	$(KLAYOUT_PYTHON) scripts/ir_image.py --voltage $(VIEW_IR)/$(TOP).$*.voltage.csv --summary $(VIEW_IR)/$(TOP).ir.tsv \
	    --def $(VIEW_LAYOUT).def --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --bumps signoff/$(TOP).bumps.toml \
	    --net $* --title "$* static drop at full load, slow corner, $(VIEW_NAME)" --out $@
	$(call view_outputs,$@)

ir-maps: $(VIEW_IR_FIGURES) $(VIEW_IR_IMAGES)
	$(call view_outputs,$^)
	@cat $(VIEW_IR)/$(TOP).ir.tsv

# Run the sessions one at a time, since each takes four threads
.NOTPARALLEL: views ir-maps
