# Timing reports of cep_top

.PHONY: worst-paths

# Layout under report, given without suffix; the routed one by default
REPORT_LAYOUT ?= $(BUILD)/5_2_final
REPORT_DIR ?= $(BUILD)/reports
REPORT_PATH_COUNT ?= 10
# Parasitics are extracted from the layout unless a folder of SS.spef and FF.spef is given.
REPORT_SPEF_DIR ?=

# Worst setup paths at the slow corner and worst hold paths at the fast one, one corner a session
WORST_PATHS = $(REPORT_DIR)/worst_paths.rpt
WORST_PATH_CORNERS := slow fast
worst-paths: $(REPORT_LAYOUT).odb $(SRAM_LIB)
	@mkdir -p $(REPORT_DIR)
	for corner in $(WORST_PATH_CORNERS); do \
	    echo "worst paths: $(REPORT_LAYOUT).odb at the $$corner corner, log $(REPORT_DIR)/worst_paths_$$corner.log"; \
	    STAGE_CORNER=$$corner STAGE_INPUT=$(REPORT_LAYOUT).odb STAGE_OUTPUT=$(REPORT_DIR)/worst_paths_$$corner \
	        SRAM_LIB=$(SRAM_LIB) WORST_PATHS_COUNT=$(REPORT_PATH_COUNT) WORST_PATHS_SPEF_DIR=$(REPORT_SPEF_DIR) \
	        $(PNR_REPORT_LIKE_SIGNOFF) scripts/worst_paths.tcl > $(REPORT_DIR)/worst_paths_$$corner.log 2>&1 \
	        || { tail -20 $(REPORT_DIR)/worst_paths_$$corner.log; rm -f $(WORST_PATHS); exit 1; }; \
	    grep "^worst paths:" $(REPORT_DIR)/worst_paths_$$corner.log; \
	done
	{ echo "# Written by scripts/worst_paths.tcl from $(REPORT_LAYOUT).odb. Times in ps. Launch and capture are the"; \
	    echo "# clock arrivals after the edge at the clk pin at the launching and capturing registers, or at the"; \
	    echo "# register that a port's delay refers to."; \
	    echo; cat $(foreach corner,$(WORST_PATH_CORNERS),$(REPORT_DIR)/worst_paths_$(corner).rpt); } > $(WORST_PATHS)
	@cat $(WORST_PATHS)
