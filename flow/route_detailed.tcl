# Detailed route of cep_top

set clock_tree_built 1
source flow/load.tcl

# Route on the global guides
detailed_route -output_drc $stage_output.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# Check antennas again on the wires
set antenna_count [check_antennas -report_file $stage_output.antenna.rpt]
puts "route detailed: $antenna_count antenna violations"

# Save before extraction, which drops the router's patches
source flow/save.tcl

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/report.tcl
