# Written by constraints/grades.py from constraints/templates/func.sdc.in for cep_top_1200.
# Edit the template or the grade table and run the script again rather than editing this file.
# cep_top functional mode, 1.2 GHz grade

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# Configuration clock
# The gate passes every second core edge, so cfg_clk rises on edges 1 and 5 of clk and falls on edge 2.
set cfg_gate [get_cells u_cfg_clock_gate.*]
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $cfg_gate -filter "direction == output"]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Hold the test controls low, so that the clock mux passes clk and every gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the idle test clock low, since the mux shuts it out of every path in this mode.
set_case_analysis 0 [get_ports test_clk]

# Port load and drive
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view. Its derates are the kit's corner ratio of a flop's clock-to-output,
# setup and hold (scripts/corner_ratios.py) times the 10% of a typical-only view, at SS for the late ones
# and FF for the early ones, so they are pessimistic at the other corners.
# The timer scales a setup check by the late -cell_check derate and a hold check by the early one, so
# both stay above 1 and each check grows.
set_timing_derate -early 0.62 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.70 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.92 -cell_check [get_lib_cells */fakeram_256x64]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Event input stream
set event_inputs [get_ports {s_axis_evt_tdata[*] s_axis_evt_tvalid}]
set_input_delay {*}$core_clock -max 336 $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs
set_output_delay {*}$core_clock -max 336 [get_ports s_axis_evt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_evt_tready]

# Match output stream
set match_outputs [get_ports {m_axis_match_tdata[*] m_axis_match_tvalid}]
set_output_delay {*}$core_clock -max 372 $match_outputs
set_output_delay {*}$core_clock -min 0 $match_outputs
set_input_delay {*}$core_clock -max 372 [get_ports m_axis_match_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_match_tready]

# Configuration port
# The configuration reset shares the port's budget, since it is registered on cfg_clk at the pin like the rest of the port.
set config_inputs [get_ports s_axil_* -filter "direction == input"]
set config_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$config_clock -max 796 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 796 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs
# The event ready register also takes the configuration reset, so that the event port closes with the
# AXI4-Lite port. Its logic uses that input only at core edges that are configuration edges, and masks it
# at the core edges between them, so the path has the two core cycles of cfg_clk for setup and keeps its
# hold check at the launching edge. The four-state run holds s_axil_aresetn unknown at every core edge
# between configuration edges and fails if the event ready or any other output becomes unknown.
set_multicycle_path -setup -end 2 -from [get_ports s_axil_aresetn] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_ports s_axil_aresetn] -to [get_clocks clk]

# Core reset and configuration phase
# Both are registered at the pins, so a third of the period outside is ample.
set core_controls [get_ports {rst_n cfg_phase}]
set_input_delay {*}$core_clock -max 266 $core_controls
set_input_delay {*}$core_clock -min 0 $core_controls

# Scan ports
# The chains stay in place in this mode and run on clk, so their ports keep half the period outside.
set_input_delay {*}$core_clock -max 416 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 416 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
