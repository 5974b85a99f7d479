# Tool commands of the netlist checks

# Cell models without delays from Liberty: $(call CHECK_CELL_MODELS,libraries,output)
CHECK_CELL_MODELS = gatesyn models $(addprefix --lib ,$(1)) -o $(2)

# Runs of a top in the simulator, in four states: $(call CHECK_SIM,top,sources and defines)
CHECK_SIM = poppy sim --threads 4 --timescale 1ns/1ps --top $(1) $(2)

# The same with registers from zero
# The chains' last flops have no reset and drive scan_out, which the bench checks for unknowns,
# so netlist runs of the bench start every register at zero.
CHECK_SIM_ZERO = poppy sim --threads 4 --timescale 1ns/1ps --x-initial 0 --top $(1) $(2)

# Options that write a run's activity from {from_ps} to its end, for the instance {scope}
CHECK_SIM_ACTIVITY = --activity {file} --activity-from {from_ps} --activity-scope {scope}

# Netlist build in the two-state simulator of the sign-off: $(call CHECK_VERILATE,top,folder,sources)
CHECK_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --top-module $(1) -Mdir $(2) -o $(1) $(3)

# Layout sessions that judge nothing
CHECK_LAYOUT_RUN = laypnr -exit
