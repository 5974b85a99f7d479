# Sign-off settings of cep_top, shared by every release's and every grade's configuration
# Each configuration's [vars] names its design file, constraints and build folder; the budgets of the
# ports that the project sets itself follow the grade and stand in its configuration.
design = "$design"
# The flat run holds about 60,000 cells with scan, so every tool gets three times its time.
patience = 3

[files]
synth = "$synth"
def = "$build/5_2_final.def"
gds = "$build/cep_top.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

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
lib = { slow = "$sram_lib", typical = "$sram_lib", fast = "$sram_lib" }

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
