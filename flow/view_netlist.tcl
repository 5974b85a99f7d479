# Netlist, constraints and parasitics of cep_top

set clock_tree_built 1
source flow/load.tcl
set_thread_count 4

# Write the logic netlist without taps and fillers, and a full one with supply pins
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $stage_output.v
write_verilog -include_pwr_gnd $stage_output.pg.v
puts "netlist: wrote $stage_output.v and $stage_output.pg.v"

# Write each mode's constraints as read on this layout
# The committed files measure the port budgets from the tree's mean arrival, so the written ones
# name the register that stands for it and read without the script that the committed ones source.
foreach mode $mode_names {
    write_sdc -mode $mode $stage_output.$mode.sdc
    puts "constraints: wrote $stage_output.$mode.sdc"
}

# Extract the routed wires with couplings
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_output.spef
puts "parasitics: wrote $stage_output.spef"
