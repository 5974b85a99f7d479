# Timing repair of cep_top behind the tree

# Read the port budgets against the built tree
set clock_tree_built 1
source flow/load.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Repair setup, then hold at both corners in both modes
repair_setup
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
