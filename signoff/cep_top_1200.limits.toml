# Danang-CEP engine, 1.2 GHz grade: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells before scan
cells = 100000

[limits]
# 3% at 1.25 times full-load power is 2.4% at the full-load workload
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# Full load is the sustained window of the full-load run, which the run marks with two figures
[power]
corner = "SS"
workload = "test=full_load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Configuration clock, every second core edge
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outside delays keep the share of the cycle that they have at 1.06 GHz, rounded up
[[timing.port]]
name = "s_axis_evt_*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_match_*"
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.796]
output_ns = [0.0, 0.796]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained rate of the full-load run
[[goal]]
figure = "bench_cycles_per_event"
max = 2.0

# Event-to-match latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 10

# The outline of the 1.06 GHz engine: 216.864 x 156.060 um
[[goal]]
figure = "die_area_um2"
max = 33844
