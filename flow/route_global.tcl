# Global route of cep_top

set clock_tree_built 1
source flow/load.tcl

# Route on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
global_route -congestion_report_file $stage_output.congestion.rpt -verbose

# Repair timing on the routes and route what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup
repair_hold
detailed_placement
check_placement
global_route -end_incremental

# Check antennas
set antenna_count [check_antennas -report_file $stage_output.antenna.rpt]
puts "route global: $antenna_count antenna violations"

estimate_parasitics -global_routing
source flow/report.tcl
source flow/save.tcl
