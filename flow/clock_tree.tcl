# Clock tree of cep_top

source flow/load.tcl
estimate_parasitics -placement

# Estimate clock wires on M5
# The platform's clock value assumes thin lower layers, about three times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from clk through the clock mux
# The SRAMs hang behind their bank gates on the register tree, so no separate macro tree forms.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Legalize the tree's cells
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report.tcl
report_clock_skew > $stage_output.skew.rpt
source flow/save.tcl
