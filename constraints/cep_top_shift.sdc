# Written by constraints/grades.py from constraints/templates/shift.sdc.in for cep_top.
# Edit the template or the grade table and run the script again rather than editing this file.
# cep_top scan shift mode, 1.06 GHz grade

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# Select test_clk at the root and open every clock gate, so that all chains shift on test_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold the idle core clock low, since the mux shuts it out of every path in this mode.
set_case_analysis 0 [get_ports clk]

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
set test_clock [at_mean_arrival test_clk]

# Scan chains
# The tester drives and samples the chains with a fifth of the 10 ns period outside.
set_input_delay {*}$test_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They reach the flops' data pins, which shift ignores, so they only need a loose bound on test_clk.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {clk test_mode scan_en} && ![string match {scan_in*} $name]} {
        lappend functional_inputs $port
    }
}
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match {scan_out*} [get_full_name $port]]} {
        lappend functional_outputs $port
    }
}
set_input_delay {*}$test_clock -max 2000 $functional_inputs
set_input_delay {*}$test_clock -min 0 $functional_inputs
set_output_delay {*}$test_clock -max 2000 $functional_outputs
set_output_delay {*}$test_clock -min 0 $functional_outputs
