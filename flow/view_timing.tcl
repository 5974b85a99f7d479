# Timing model of cep_top at one corner

set clock_tree_built 1
if {![info exists ::env(STAGE_CORNER)]} {
    error "timing model: STAGE_CORNER names no corner"
}
source flow/load.tcl
source flow/view_sdc.tcl
set_thread_count 4
set corner [lindex $corner_names 0]

# Copy the functional constraints without the port drivers
set model_sdc ${stage_output}_func.sdc
set dropped [copy_without_drivers $model_sdc "timing model"]
puts "timing model: $model_sdc without $dropped set_driving_cell lines"

# Time the copy in a mode of its own
set_mode model
define_scene model_$corner -mode model -liberty $libraries($corner)
read_sdc -mode model $model_sdc

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_parasitic_annotation

set model_file $stage_output.lib
write_timing_model -scene model_$corner -library_name ${design_top}_$corner -cell_name $design_top $model_file

# Give the model the corner's conditions
# The writer takes them from the last library read, the SRAM's typical view, so every corner's
# model would say 0.70 V and 25 C. They are taken from the corner's LVT register library.
set conditions_file [lsearch -inline -glob $libraries($corner) *SEQ_LVT*]
set handle [open $conditions_file]
set text [read $handle]
close $handle
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[0-9.\]+)" $text -> conditions($key)]} {
        error "timing model: no $key in $conditions_file"
    }
}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply]} {
    error "timing model: no VDD voltage in $conditions_file"
}
set handle [open $model_file]
set model [read $handle]
close $handle
set changes 0
foreach key {nom_process nom_temperature nom_voltage} {
    incr changes [regsub "\\m$key : \[0-9.\]+;" $model "$key : $conditions($key);" model]
}
incr changes [regsub {voltage_map\("VDD", [0-9.]+\);} $model "voltage_map(\"VDD\", $supply);" model]
if {$changes != 4} {
    error "timing model: $changes of the 4 condition lines found in $model_file"
}
set handle [open $model_file w]
puts -nonewline $handle $model
close $handle

# Count the model's arcs
set arcs {}
foreach type [regexp -all -inline {timing_type : [a-z_]+} $model] {
    dict incr arcs [lindex $type 2]
}
puts "timing model: wrote $model_file at $corner, $supply V, $conditions(nom_temperature) C"
puts "timing model: [dict size $arcs] kinds of arc, $arcs"
