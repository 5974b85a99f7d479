# Resize and legalize cep_top

source flow/load.tcl
estimate_parasitics -placement

# Repair slew, load and fanout
# The scan enable is a constant in both modes, which repair leaves unbuffered, so its case analysis
# is lifted while repair builds its tree, and set again after.
foreach mode $mode_names {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode $mode_names value {0 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode [lindex $mode_names 0]

# Repair setup before the tree
unset_dont_use $sparing_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $sparing_cells

# Legalize
detailed_placement
improve_placement
check_placement

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
