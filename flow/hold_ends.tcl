# Hold ends of a routed layout under the ECO's margin, in one mode at one corner

source flow/load_def.tcl
set margin $eco_hold_margin

# List every end under the margin with its worst slack
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
set handle [open $stage_output.ends w]
foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {[get_property $pin is_port]} {
        puts $handle [format "%s port %s %.3f" $scene [get_full_name $pin] $slack]
    } else {
        set cell [get_cells -of_objects $pin]
        puts $handle [format "%s pin %s %s %.3f" $scene [get_full_name $cell] [get_property $pin lib_pin_name] $slack]
    }
}
close $handle

# Give the worst hold of the design and of each input port group
set worst [worst_slack -min]
set line [format "%s hold %.3f ps" $scene $worst]
foreach {group pattern} {event s_axis_evt_* configuration s_axil_*} {
    set ports [get_ports $pattern -filter "direction == input"]
    set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "hold ends: no hold path from the $group port in scene $scene"
    }
    set slacks [lmap path $paths {get_property $path slack}]
    append line [format ", %s port %.3f ps" $group [tcl::mathfunc::min {*}$slacks]]
}
append line [format ", %d ends under %s ps" [llength $ends] $margin]
set handle [open $stage_output.rpt w]
puts $handle $line
close $handle
puts "hold ends: $line"
