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

# List the drivers left without parasitics, by kind
# A driver whose net has neither a load nor a wire has nothing to annotate. Adders that synthesis
# uses for one output only leave the other open (FAx1 CON or SN), and spare cells and revision
# partners drive nothing. Any other unannotated driver stops the view.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set handle [open $stage_output.unannotated.tsv w]
puts $handle "driver\tcell\tnet\tloads\twire"
set kinds [dict create]
set faults {}
set listed 0
foreach line [split $unannotated "\n"] {
    if {[regexp {^\s*$} $line]} {
        continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> total partly]} {
        set found([expr {$partly eq "" ? "whole" : "part"}]) $total
        continue
    }
    if {![regexp {^\s*(\S+)/(\w+)\s*$} $line -> instance_name pin_name]} {
        error "timing model: unread line in the annotation report: $line"
    }
    incr listed
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "timing model: no instance $instance_name for the unannotated driver $line"
    }
    set cell [[$instance getMaster] getName]
    set net [[$instance findITerm $pin_name] getNet]
    set loads 0
    set wire 0
    set net_name ""
    if {$net ne "NULL"} {
        set net_name [$net getName]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set wire [expr {[$net getWire] ne "NULL"}]
    }
    puts $handle "$instance_name/$pin_name\t$cell\t$net_name\t$loads\t$wire"
    if {$loads || $wire} {
        lappend faults $instance_name/$pin_name
        continue
    }
    if {[string match spare_* $instance_name]} {
        set kind "spare cell"
    } elseif {[string match *.u_partner $instance_name]} {
        set kind "revision partner"
    } else {
        regsub {_ASAP7_75t_\w+$} $cell {} kind
        append kind " $pin_name"
    }
    dict incr kinds $kind
}
close $handle
if {![info exists found(whole)] || ![info exists found(part)] || $found(whole) != $listed} {
    error "timing model: the annotation report lists $listed drivers and does not give that count"
}
if {$found(part)} {
    error "timing model: $found(part) drivers are partially unannotated"
}
puts "timing model: $found(whole) unannotated drivers, $found(part) partially unannotated"
dict for {kind total} $kinds {
    puts "timing model: $total unannotated drivers are $kind outputs without load or wire"
}
if {[llength $faults]} {
    error "timing model: [llength $faults] unannotated drivers have a load or a wire, first [lindex $faults 0]"
}
puts "timing model: every unannotated driver in $stage_output.unannotated.tsv"

# Measure the mean arrival of each clock at the registers for the chip-level constraints
# They count from a sharp edge at the clk pin, as the model's arcs do, and each corner is measured in
# a session of its own.
set handle [open $stage_output.arrivals w]
foreach clock {clk cfg_clk} {
    set arrival [mean_clock_arrival $clock model_$corner]
    if {![string is double -strict $arrival] || $arrival <= 0} {
        error "timing model: no arrival of $clock at the $corner corner ($arrival)"
    }
    puts $handle "$clock [format %.1f $arrival]"
    puts "timing model: $clock reaches the registers [format %.1f $arrival] ps after the pin at the $corner corner"
}
close $handle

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
