# Final views of cep_top

set clock_tree_built 1
source flow/load.tcl

# Save before extraction, which drops the router's patches
source flow/save.tcl

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/report.tcl
report_clock_skew > $stage_output.skew.rpt
