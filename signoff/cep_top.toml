# Sign-off of cep_top, the 1.06 GHz engine
# Included files can't override one another, so the settings that every release shares stand in a file
# of their own, and each release's configuration names its design file, netlist and layout.
include = ["signoff/cep_top.limits.toml", "signoff/cep_top.bumps.toml", "signoff/cep_top.setup.toml"]

# Layout build under check; signoff run ... -D build=build/NAME checks another one
[vars]
design = "design.json"
func_sdc = "constraints/cep_top_func.sdc"
shift_sdc = "constraints/cep_top_shift.sdc"
synth = "build/flow/synth/cep_top.v"
build = "build/flow"
sram_lib = "build/flow/fakeram_256x64.lib"

# Core reset and configuration phase, registered at the pins on clk
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

# Scan chains in functional mode, where they run on clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10

# Total power at full load, release 1.4's power target
[[goal]]
figure = "power_mw"
max = 26.6

# Release faults of the own checks, each planted in a copy of the project and its build

# Chip-level constraints without the configuration port's multicycle relation
[[fault]]
name = "ports_no_relation"
patch = "tests/faults/ports_no_relation.patch"
command = "make -o build/flow/5_2_final.odb -o build/flow/fakeram_256x64.lib build/flow/views/ports/ports.tsv"
says = "ports: FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/fakeram_256x64.lib"]
release = true

# Testbench cfg_phase a core cycle off the 530 MHz reference, which the multicycle relation rests on
[[fault]]
name = "bench_phase_off"
patch = "tests/faults/bench_phase_off.patch"
fails = "bench"
release = true

# Input-stall flag set by a beat refused in the cycle of a counter clear
[[fault]]
name = "stalled_clear_loses"
patch = "tests/faults/stalled_clear_loses.patch"
fails = "bench"
release = true

# Input-stall flag cleared a core cycle after the counter clear pulse
[[fault]]
name = "stalled_clear_late"
patch = "tests/faults/stalled_clear_late.patch"
fails = "bench"
release = true

# Input-stall flag cleared by the core reset input instead of its register
[[fault]]
name = "stalled_reset_input"
patch = "tests/faults/stalled_reset_input.patch"
fails = "bench"
release = true

# Configuration write response without reset
[[fault]]
name = "four_state_bvalid"
patch = "tests/faults/four_state_bvalid.patch"
command = "make four-state"
says = "four-state: FAIL"
release = true

# Interface mends, each taken back in a copy of the project
[[fault]]
name = "enable_beat_new_value"
patch = "tests/faults/enable_beat_new_value.patch"
fails = "bench"
release = true

[[fault]]
name = "clear_without_drain"
patch = "tests/faults/clear_without_drain.patch"
fails = "bench"
release = true

[[fault]]
name = "clear_ports_late"
patch = "tests/faults/clear_ports_late.patch"
fails = "bench"
release = true

# Predicate register kept through a configuration reset
[[fault]]
name = "predicate_no_reset"
patch = "tests/faults/predicate_no_reset.patch"
fails = "bench"
release = true

# Event ready register sampling the configuration reset input at every core edge
[[fault]]
name = "four_state_reset_unmasked"
patch = "tests/faults/four_state_reset_unmasked.patch"
command = "make four-state"
says = "four-state: FAIL"
release = true

# Scan flop cut off from its chain in the routed netlist
[[fault]]
name = "scan_cut"
build = "python3 tests/faults/scan_cut.py"
command = "make check-scan"
says = "scan: FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/5_2_final.v"]
release = true

# A third of the cells in SLVT
[[fault]]
name = "shares_slvt"
build = "make fault-layout FAULT_SCRIPT=tests/faults/slvt_cells.tcl FAULT_LAYOUT=build/flow/5_2_final"
command = "make check-shares"
says = "target at most 28%, FAIL"
needs = ["build/flow/5_2_final.odb"]
release = true

# A fifth of the flops clocked ahead of every clock gate
[[fault]]
name = "shares_ungated"
build = "make fault-layout FAULT_SCRIPT=tests/faults/ungated_flops.tcl FAULT_LAYOUT=build/flow/5_2_final"
command = "make check-shares"
says = "target at least 90%, FAIL"
needs = ["build/flow/5_2_final.odb"]
release = true

# Bank turned round in the placed layout
[[fault]]
name = "floorplan_bank"
build = "python3 tests/faults/floorplan_flip_bank.py"
command = "make -o build/flow/2_2_scan_stitch.odb check-floorplan"
says = "u_node1.u_bank0.u_ram is R180"
needs = ["build/flow/2_2_scan_stitch.odb", "build/flow/2_2_scan_stitch.def", "build/flow/1_1_floorplan.def"]
release = true

# Four banks more in the floorplan's netlist
[[fault]]
name = "floorplan_utilization"
build = "python3 tests/faults/floorplan_extra_banks.py"
command = "make -o build/flow/2_2_scan_stitch.odb check-floorplan"
says = "FAIL starting utilization"
needs = ["build/flow/2_2_scan_stitch.odb", "build/flow/2_2_scan_stitch.def", "build/flow/1_1_floorplan.def"]
release = true

# Idle run under full load
[[fault]]
name = "power_busy_idle"
build = "python3 tests/faults/power_busy_idle.py"
command = "make check-power"
says = "target at most 15%, FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/5_2_final.v"]
release = true

# Spare cluster missing from the routed layout
[[fault]]
name = "spares_cluster_out"
build = "python3 tests/faults/spares_cluster_out.py"
command = "make check-spares"
says = "cluster 17 is missing"
needs = ["build/flow/5_2_final.def", "build/flow/5_2_final.v"]
release = true

# Spare flop of u_egress moved out of the unit's reach in the routed layout
[[fault]]
name = "spares_unit_far"
build = "python3 tests/faults/spares_unit_far.py"
command = "make check-spares"
says = "spare_f_u_egress_sdf lies"
needs = ["build/flow/5_2_final.def", "build/flow/5_2_final.v"]
release = true

# Spare flop stitched into a scan chain of the routed netlist
[[fault]]
name = "scan_spare"
build = "python3 tests/faults/scan_spare.py"
command = "make check-scan"
says = "scan: FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/5_2_final.v"]
release = true
