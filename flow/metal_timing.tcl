# Slack of a metal change at one corner

set clock_tree_built 1
if {![info exists ::env(STAGE_CORNER)]} {
    error "metal timing: STAGE_CORNER names no corner"
}

# Time the extracted wires with this corner alone
# With both corners in one session a divided clock can take the slow latency at the fast corner.
source flow/load_wired.tcl
set_thread_count 4
set corner [lindex $corner_names 0]

# Read the touched nets, of which new ones are missing from the start
set handle [open $::env(METAL_NETS)]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# Give the worst slack in ps of the paths that report_checks finds with the given options, from its end-point report
# The report holds one path for each path group.
proc worst_of {scene path_delay args} {
    set file $::stage_output.slack.rpt
    report_checks {*}$args -path_delay $path_delay -scenes $scene -format end > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    set slacks [lmap {match slack verdict} [regexp -all -inline {(-?[0-9.]+) \((MET|VIOLATED)\)} $text] {set slack}]
    if {![llength $slacks]} {
        return unconstrained
    }
    return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

# Report the worst slack of each mode, and the worst through each touched net
set lines {}
foreach mode $mode_names {
    set scene ${mode}_$corner
    lappend lines [format "%s design setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    foreach name $touched {
        set net [get_nets -quiet $name]
        if {$net ne ""} {
            lappend lines "$scene net $name setup [worst_of $scene max -through $net] hold [worst_of $scene min -through $net]"
        }
    }
}

# Time every register on a touched clock net, to its data pins and from its clock pin
# A clock net that a change touches is routed again whole, so each of its sinks gets new clock wiring.
proc register_slack {pins scene path_delay direction} {
    if {![llength $pins]} {
        return unconstrained
    }
    return [worst_of $scene $path_delay $direction $pins]
}
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $clock_pin]
        if {![get_property $cell is_sequential] || [get_property $clock_pin lib_pin_name] ne "CLK"} {
            continue
        }
        set cell_name [get_full_name $cell]
        set data_pins [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
        foreach mode $mode_names {
            set scene ${mode}_$corner
            lappend lines "$scene clock $name register $cell_name to\
                setup [register_slack $data_pins $scene max -to] hold [register_slack $data_pins $scene min -to]"
            lappend lines "$scene clock $name register $cell_name from\
                setup [register_slack $clock_pin $scene max -from] hold [register_slack $clock_pin $scene min -from]"
        }
    }
}
set handle [open $stage_output.rpt w]
foreach line $lines {
    puts "metal timing: $line"
    puts $handle $line
}
close $handle
