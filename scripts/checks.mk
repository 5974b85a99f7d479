# Netlist checks of cep_top

include tools/checks.mk

.PHONY: checks check-bist check-scan check-power check-enables check-shares check-spares power-breakdown

CHECK_DIR := build/checks$(GRADE_SUFFIX)
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v

# Layout under check, given without suffix; the routed one by default
CHECK_LAYOUT ?= $(BUILD)/5_2_final
CHECK_OUT = $(CHECK_DIR)/$(notdir $(CHECK_LAYOUT))

# Spares that a metal change on the layout uses, listed one a line; none by default
# The option is left out when empty, so that a run without a change echoes the same commands as before.
CHECK_SPARES ?=
CHECK_SPARES_OPTION = $(if $(CHECK_SPARES), --spares $(CHECK_SPARES))

# Cell models from the slow-corner Liberty of every flavor
CHECK_CELL_LIBRARIES = $(foreach flavor,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz)
$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	$(call CHECK_CELL_MODELS,$(CHECK_CELL_LIBRARIES),$(CHECK_DIR)/cells/logic_models.v) > $(CHECK_DIR)/cells/models.log 2>&1 \
	    || (cat $(CHECK_DIR)/cells/models.log; exit 1)
	$(PYTHON) scripts/cell_models.py --models $(CHECK_DIR)/cells/logic_models.v --out $@ $(CHECK_CELL_LIBRARIES)

# Bench runs on the netlist and the RTL
CHECK_BENCH = tb/fakeram_256x64_model.v tb/cep_tb.sv tb/cep_activity_tb.sv
CHECK_NETLIST_SOURCES = -DNETLIST $(CHECK_CELLS) $(CHECK_LAYOUT).v $(CHECK_BENCH)
CHECK_RTL_SOURCES = $(addprefix -I,$(DESIGN_INCLUDES)) $(CHECK_CELLS) $(DESIGN_FILES) $(CHECK_BENCH)
CHECK_NETLIST_RUN = $(call CHECK_SIM_ZERO,cep_activity_tb,$(CHECK_NETLIST_SOURCES))
CHECK_RTL_RUN = $(call CHECK_SIM,cep_activity_tb,$(CHECK_RTL_SOURCES))
CHECK_VERILATOR_BENCH = $(CHECK_OUT)/verilator/cep_activity_tb

# Build the netlist bench in the sign-off's simulator, which takes about ten minutes
$(CHECK_VERILATOR_BENCH): $(CHECK_CELLS) $(CHECK_LAYOUT).v $(CHECK_BENCH)
	@mkdir -p $(CHECK_OUT)
	@echo "checks: building the netlist bench of $(CHECK_LAYOUT).v, log $(CHECK_OUT)/verilator.log"
	$(call CHECK_VERILATE,cep_activity_tb,$(CHECK_OUT)/verilator,$(CHECK_NETLIST_SOURCES)) \
	    > $(CHECK_OUT)/verilator.log 2>&1 || (tail -20 $(CHECK_OUT)/verilator.log; exit 1)

# Runs of the main bench on the netlist in the simulator, registers from zero
# The registers run reads every register and checks the counters after each stall case. A grade's
# case reads its own ID, so it is named with the grade's suffix, as its design file names it.
NETLIST_BENCH_TESTS := registers$(GRADE_SUFFIX)
NETLIST_BENCH_RUN = $(call CHECK_SIM_ZERO,cep_tb,-DNETLIST $(CHECK_CELLS) $(CHECK_LAYOUT).v tb/fakeram_256x64_model.v tb/cep_tb.sv)
.PHONY: netlist-bench
netlist-bench: $(CHECK_CELLS)
	@mkdir -p $(CHECK_OUT)/netlist_bench
	@for test in $(NETLIST_BENCH_TESTS); do \
	    log=$(CHECK_OUT)/netlist_bench/$$test.log; \
	    echo "netlist bench: $$test on $(CHECK_LAYOUT).v, log $$log"; \
	    $(NETLIST_BENCH_RUN) +test=$$test > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	        grep -m5 "ERROR\|FAIL\|Error" $$log; echo "netlist bench: FAIL, $$test"; exit 1; fi; \
	done
	@echo "netlist bench: PASS, $(NETLIST_BENCH_TESTS)"

# March test on the netlist
check-bist: $(CHECK_VERILATOR_BENCH) $(CHECK_CELLS) $(DESIGN)
	$(PYTHON) scripts/check_bist.py --netlist $(CHECK_LAYOUT).v --design $(DESIGN) --out $(CHECK_OUT)/bist \
	    --runner "verilator=$(CHECK_VERILATOR_BENCH)" --runner "simulator=$(CHECK_NETLIST_RUN)"

# Bank enables of the netlist against the RTL, and their rates at full load
check-enables: $(CHECK_VERILATOR_BENCH) $(CHECK_CELLS) $(DESIGN)
	$(PYTHON) scripts/check_enables.py --netlist $(CHECK_LAYOUT).v --design $(DESIGN) --out $(CHECK_OUT)/enables \
	    --rtl "rtl=$(CHECK_RTL_RUN)" \
	    --runner "verilator=$(CHECK_VERILATOR_BENCH)" --runner "simulator=$(CHECK_NETLIST_RUN)"

# Standard-cell power of the full, partial and idle runs at the slow corner
# The ratios are the specification's targets. Parasitics come from the layout when no SPEF is given.
# The bench runs at the design file's clock, and the check stops if the constraints give another.
CHECK_SPEF ?=
CHECK_ACTIVITY_SCOPE ?= cep_activity_tb.bench.dut
CHECK_IDLE_MAX_PCT := 15
CHECK_PARTIAL_MAX_PCT := 40
check-power: $(CHECK_CELLS) $(DESIGN) $(FUNC_SDC)
	$(PYTHON) scripts/check_power.py --layout $(CHECK_LAYOUT) --design $(DESIGN) --sdc $(FUNC_SDC) --out $(CHECK_OUT)/power \
	    --runner "simulator=$(CHECK_NETLIST_RUN)" --activity '$(CHECK_SIM_ACTIVITY)' \
	    --activity-scope $(CHECK_ACTIVITY_SCOPE) --layout-run "$(CHECK_LAYOUT_RUN)" \
	    --sram-lib $(SRAM_LIB) --spef "$(CHECK_SPEF)" \
	    --idle-max-pct $(CHECK_IDLE_MAX_PCT) --partial-max-pct $(CHECK_PARTIAL_MAX_PCT)

# Standard-cell power of the same runs by line and unit, with the clock gates' activity
# It reads the power check's activity and parasitics, and fails unless its lines add up to the check's totals.
BREAKDOWN_SPEF = $(or $(CHECK_SPEF),$(CHECK_OUT)/power/power.spef)
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --layout $(CHECK_LAYOUT) --design $(DESIGN) --sdc $(FUNC_SDC) --out $(CHECK_OUT)/breakdown \
	    --power-dir $(CHECK_OUT)/power --activity-scope $(CHECK_ACTIVITY_SCOPE) --layout-run "$(CHECK_LAYOUT_RUN)" \
	    --sram-lib $(SRAM_LIB) --spef $(BREAKDOWN_SPEF) --gate-wrapper $(filter %/cep_clock_gate.v,$(DESIGN_FILES))

# Shift through every chain
check-scan: $(CHECK_CELLS)
	$(PYTHON) scripts/check_scan.py$(CHECK_SPARES_OPTION) --layout $(CHECK_LAYOUT) --out $(CHECK_OUT)/scan \
	    --layout-run "$(CHECK_LAYOUT_RUN)" \
	    --runner "simulator=$(call CHECK_SIM,cep_scan_tb,$(CHECK_CELLS) tb/fakeram_256x64_model.v $(CHECK_LAYOUT).v tb/cep_scan_tb.sv)"

# Clock-gated flops and SLVT share against the specification's targets, and utilization
CHECK_GATED_MIN_PCT := 90
CHECK_SLVT_MAX_PCT := 28
check-shares:
	@test -f $(CHECK_LAYOUT).odb || (echo "shares: FAIL, $(CHECK_LAYOUT).odb is missing"; exit 1)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_GATED_MIN_PCT=$(CHECK_GATED_MIN_PCT) CHECK_SLVT_MAX_PCT=$(CHECK_SLVT_MAX_PCT) \
	    $(CHECK_LAYOUT_RUN) scripts/netlist_shares.tcl

# Spare clusters on their grid, tied low and unloaded, and the revision ties with their partners
CHECK_LEFS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
check-spares:
	$(PYTHON) scripts/check_spares.py$(CHECK_SPARES_OPTION) --def $(CHECK_LAYOUT).def --netlist $(CHECK_LAYOUT).v --settings flow/settings.tcl \
	    $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --rtl ,$(DESIGN_FILES))

# Every netlist check; make -k runs each to its end
checks: check-shares check-scan check-power check-enables check-bist
# Run them one at a time, since each takes four threads
.NOTPARALLEL: checks

# Damaged layout for a release fault, in a copy of the project
# make fault-layout FAULT_SCRIPT=tests/faults/NAME.tcl FAULT_LAYOUT=build/flow/5_2_final writes over that layout,
# so FAULT_LAYOUT has no default.
FAULT_SCRIPT ?=
FAULT_LAYOUT ?=
.PHONY: fault-layout
fault-layout:
	@test -f "$(FAULT_SCRIPT)" || (echo "fault layout: FAIL, no script '$(FAULT_SCRIPT)'"; exit 1)
	@test -f "$(FAULT_LAYOUT).odb" || (echo "fault layout: FAIL, no layout '$(FAULT_LAYOUT).odb'"; exit 1)
	FAULT_LAYOUT=$(FAULT_LAYOUT) $(CHECK_LAYOUT_RUN) $(FAULT_SCRIPT)
