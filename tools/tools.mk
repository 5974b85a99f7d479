# Tool commands of the flow

# Versions seen with this flow
SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0

# Synthesis
# The first library sets the units, so the SRAM's view, in ns, comes last.
SYNTH_LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBRARIES = $(foreach flavor,LVT RVT,\
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz) \
    $(SRAM_LIB)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* SDF* DHL* DLL* ICGx*DC*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L
# Synthesis reads the copy of the sources that the Makefile takes, which the equivalence check
# reads too. The clock mux goes in after synthesis, so gates can be inferred behind it.
# The design file's defines join the command only where it gives some, so a design file without
# them keeps the command, and the hash, that it had before.
SYNTH_SOURCES = $(SYNTH_DIR)/sources
SYNTH_FILES = $(filter-out %/cep_clock_mux.v,$(addprefix $(SYNTH_SOURCES)/,$(DESIGN_FILES))) tools/clock_mux_standin.v
SYNTH_RUN = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=8 \
    SYNTH_LIBS="$(SYNTH_LIBRARIES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_INCLUDES="$(addprefix $(SYNTH_SOURCES)/,$(DESIGN_INCLUDES))" \
    SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
    $(if $(DESIGN_DEFINES),SYNTH_DEFINES="$(DESIGN_DEFINES)" )gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl tools/clock_mux_standin.v

# Place and route
# Every guess stops a stage, so that a constraint matching nothing is an error. The messages let
# pass change no result, so they stay out of the stages' hashes:
# both corners' libraries share one session, where each scene names its own (STA-9719); the kit's
# fast RVT view of XOR2 and XNOR2 (x1 and x2) holds a non-unate arc that the slow view lacks, which a
# session of both corners passes by while the unate arcs stand, so that hold at the fast corner reads
# up to 1.2 ps better behind these gates, and the ECO's corner check and the views time that corner
# alone (STA-1122); a mode's constraints are checked alike at both corners, so its first scene may
# stand for it (STA-1556); the kit's LEF has no antenna rules, so the antenna check finds nothing
# (ANT-9700); no metal fill is drawn, so no step holds the M5 and Pad density rules, which sign-off's
# DRC judges (DRT-9890).
PNR_COMMAND = STAGE_HOOK=tools/stage_checks.tcl laypnr --no-guess -exit
PNR_ALLOW = --allow STA-9719 --allow STA-1122 --allow STA-1556 --allow ANT-9700 --allow DRT-9890
PNR_RUN = $(subst --no-guess,--no-guess $(PNR_ALLOW),$(PNR_COMMAND))
# A metal change routes its few nets in a scratch session without Liberty, where the global router
# says that it has no timing (GRT-0300, GRT-0301). Those nets are routed without it in any case.
PNR_METAL_ROUTE = $(subst --no-guess,--no-guess $(PNR_ALLOW) --allow GRT-0300 --allow GRT-0301,$(PNR_COMMAND))

# Reports on a saved stage, which judge nothing
PNR_REPORT = laypnr -exit

# Equivalence of the routed netlist with the RTL, through the synthesized netlist
# Layout repair may take SLVT cells, so their view joins the synthesis libraries.
EQUIV_LIBRARIES = $(SYNTH_LIBRARIES) $(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz,\
    $(SYNTH_LIBRARY_DIR)/asap7sc7p5t_$(subst %,SLVT_SS_nldm,$(group)))
EQUIV_THREADS ?= 8
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_DEFINES="$(DESIGN_DEFINES)" bash tools/equiv.sh
EQUIV_SCRIPTS = tools/equiv.sh

# Four-state run of the RTL after reset, with the design file's defines
FOUR_STATE_RUN = FOUR_STATE_DIR=$(BUILD)/four_state FOUR_STATE_RTL=$(FOUR_STATE_RTL) FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) \
    FOUR_STATE_ID="$(FOUR_STATE_ID)" FOUR_STATE_MODEL=$(FOUR_STATE_MODEL) FOUR_STATE_DEFINES="$(DESIGN_DEFINES)" \
    PLATFORM_DIR=$(PLATFORM_DIR) bash tools/four_state.sh

# Equivalence of an earlier release's RTL, its revision ties set to the grade's revision, with today's
# synthesized netlist, and of today's RTL with the same netlist, both read with the design file's defines
RELEASE_EQUIV_RUN = RELEASE_EQUIV_DIR=$(RELEASE_EQUIV_DIR) RELEASE_EQUIV_COMMIT=$(RELEASE_EQUIV_COMMIT) \
    RELEASE_EQUIV_REVISION=$(DESIGN_REVISION) EQUIV_DEFINES="$(DESIGN_DEFINES)" \
    RELEASE_EQUIV_PATCH=$(RELEASE_EQUIV_PATCH) RELEASE_EQUIV_RENAMES="$(RELEASE_EQUIV_RENAMES)" \
    RELEASE_EQUIV_CLOCK_MUX=tools/clock_mux_standin.v \
    RELEASE_EQUIV_FILES="$(SYNTH_FILES)" RELEASE_EQUIV_INCLUDES="$(addprefix $(SYNTH_SOURCES)/,$(DESIGN_INCLUDES))" \
    EQUIV_TOP=$(TOP) EQUIV_SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v \
    EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_HINTS=$(SYNTH_DIR)/hints EQUIV_LIBS="$(EQUIV_LIBRARIES)" \
    EQUIV_THREADS=$(EQUIV_THREADS) bash tools/release_equiv.sh
