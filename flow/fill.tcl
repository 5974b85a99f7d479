# Fill of cep_top

set clock_tree_built 1
source flow/load.tcl

# Fill the row gaps and join the fillers to the rails
filler_placement $fill_cells
global_connect
check_placement

source flow/save.tcl
