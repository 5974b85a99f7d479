# Timing reports of cep_top

.PHONY: worst-paths setup-classes

# Layout under report, given without suffix; the routed one by default
REPORT_LAYOUT ?= $(BUILD)/5_2_final
REPORT_DIR ?= $(BUILD)/reports
REPORT_PATH_COUNT ?= 10
# Parasitics are extracted from the layout unless a folder of SS.spef and FF.spef is given.
REPORT_SPEF_DIR ?=

# Worst setup paths at the slow corner and worst hold paths at the fast one, one mode at one corner a
# session, two sessions at a time
WORST_PATHS = $(REPORT_DIR)/worst_paths.rpt
WORST_PATH_RUNS := $(addprefix $(REPORT_DIR)/worst_paths_,$(addsuffix .rpt,func_slow func_fast shift_fast))
worst-paths: $(REPORT_LAYOUT).odb $(SRAM_LIB)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(WORST_PATHS) $(WORST_PATH_RUNS)
	$(MAKE) --no-print-directory -j $(TIMER_SESSIONS) $(WORST_PATH_RUNS)
	{ echo "# Written by scripts/worst_paths.tcl from $(REPORT_LAYOUT).def. Times in ps. Launch and capture are the"; \
	    echo "# clock arrivals after the edge at the clock pin at the launching and capturing registers, or at the"; \
	    echo "# register that a port's delay refers to."; \
	    echo; cat $(WORST_PATH_RUNS); } > $(WORST_PATHS)
	@cat $(WORST_PATHS)
$(WORST_PATH_RUNS): $(REPORT_DIR)/worst_paths_%.rpt:
	@scene=$*; echo "worst paths: $(REPORT_LAYOUT).def in mode $${scene%_*} at the $${scene#*_} corner, log $(REPORT_DIR)/worst_paths_$*.log"; \
	    STAGE_MODE=$${scene%_*} STAGE_CORNER=$${scene#*_} STAGE_INPUT=$(REPORT_LAYOUT).def STAGE_OUTPUT=$(REPORT_DIR)/worst_paths_$* \
	        SRAM_LIB=$(SRAM_LIB) WORST_PATHS_COUNT=$(REPORT_PATH_COUNT) WORST_PATHS_SPEF_DIR=$(REPORT_SPEF_DIR) \
	        $(TIMER) scripts/worst_paths.tcl > $(REPORT_DIR)/worst_paths_$*.log 2>&1 \
	        || { tail -20 $(REPORT_DIR)/worst_paths_$*.log; rm -f $@; exit 1; }; \
	    grep "^worst paths:" $(REPORT_DIR)/worst_paths_$*.log

# Worst setup ends at the slow corner by class, with the clock, derate, logic and wire share of each
SETUP_CLASSES_COUNT ?= 400
setup-classes: $(REPORT_LAYOUT).odb $(SRAM_LIB)
	@mkdir -p $(REPORT_DIR)
	@echo "setup classes: $(REPORT_LAYOUT).def in mode func at the slow corner, log $(REPORT_DIR)/setup_ends.log"
	STAGE_MODE=func STAGE_CORNER=slow STAGE_INPUT=$(REPORT_LAYOUT).def STAGE_OUTPUT=$(REPORT_DIR)/setup_ends \
	    SRAM_LIB=$(SRAM_LIB) SETUP_ENDS_COUNT=$(SETUP_CLASSES_COUNT) SETUP_ENDS_SPEF_DIR=$(REPORT_SPEF_DIR) \
	    $(TIMER) scripts/setup_ends.tcl > $(REPORT_DIR)/setup_ends.log 2>&1 || { tail -20 $(REPORT_DIR)/setup_ends.log; exit 1; }
	$(PYTHON) scripts/setup_classes.py $(REPORT_DIR)/setup_ends.tsv --design $(DESIGN) --count $(SETUP_CLASSES_COUNT) \
	    > $(REPORT_DIR)/setup_classes.rpt || { cat $(REPORT_DIR)/setup_classes.rpt; exit 1; }
	@cat $(REPORT_DIR)/setup_classes.rpt
