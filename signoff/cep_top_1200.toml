# Sign-off of cep_top_1200, the 1.2 GHz grade of cep_top
# The grade is a layout of its own from the same RTL, bench and case data, with the 1.06 GHz engine's
# outline, pins and banks, so it shares the bump file and the settings that every release shares.
include = ["signoff/cep_top_1200.limits.toml", "signoff/cep_top.bumps.toml", "signoff/cep_top.setup.toml"]

# Layout build under check; signoff run ... -D build=build/NAME checks another one
[vars]
design = "design_1200.json"
func_sdc = "constraints/cep_top_1200_func.sdc"
shift_sdc = "constraints/cep_top_1200_shift.sdc"
synth = "build/flow_1200/synth/cep_top.v"
build = "build/flow_1200"
sram_lib = "build/flow_1200/fakeram_256x64.lib"

# The project's own port budgets keep the share of the cycle that they have at 1.06 GHz, rounded up.
# Core reset and configuration phase, registered at the pins on clk
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.266]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.266]
driver = "BUFx2_ASAP7_75t_L"

# Scan chains in functional mode, where they run on clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.416]
load_ff = 10

# Total power at full load: release 1.4's target of 26.6 mW scaled by the clock ratio
[[goal]]
figure = "power_mw"
max = 30.1

# Release faults of the grade: the interface mends, each taken back in a copy of the project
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
command = "make GRADE=1200 four-state"
says = "four-state: FAIL"
release = true
