# Sign-off of cep_top
include = ["signoff/cep_top.limits.toml", "signoff/cep_top.bumps.toml"]
design = "design.json"
# The flat run holds about 60,000 cells with scan, so every tool gets three times its time.
patience = 3

# Layout build under check; signoff run ... -D build=build/NAME checks another one
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cep_top.v"
def = "$build/5_2_final.def"
gds = "$build/cep_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cep_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cep_top_shift.sdc"]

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

# Clock and test controls
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# Every port in shift mode, against test_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The run-time view carries the specified access energy; its timing is the kit's.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.v"]
lib = { slow = "build/flow/fakeram_256x64.lib", typical = "build/flow/fakeram_256x64.lib", fast = "build/flow/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after synthesis, and the RTL ties scan_out low"

# Address bits 1 and 0 and WSTRB are ignored by the specification
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "the interface document ignores address bits 1 and 0 and WSTRB, since every register is one full word"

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

# Configuration write response without reset
[[fault]]
name = "four_state_bvalid"
patch = "tests/faults/four_state_bvalid.patch"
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

# Spare flop stitched into a scan chain of the routed netlist
[[fault]]
name = "scan_spare"
build = "python3 tests/faults/scan_spare.py"
command = "make check-scan"
says = "scan: FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/5_2_final.v"]
release = true
