# Slack of a metal change in one mode at one corner

# Time the layout's DEF as the sign-off does, on its extracted wires
source flow/load_def.tcl

# Read the touched nets, of which new ones are missing from the start
set handle [open $::env(METAL_NETS)]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# Give the worst slack in ps of the paths that report_checks finds with the given options, from its end-point report
# The report holds one path for each path group.
proc worst_of {path_delay args} {
    set file $::stage_output.slack.rpt
    report_checks {*}$args -path_delay $path_delay -format end > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    set slacks [lmap {match slack verdict} [regexp -all -inline {(-?[0-9.]+) \((MET|VIOLATED)\)} $text] {set slack}]
    if {![llength $slacks]} {
        if {[regexp {\S} [regsub -all {No paths found\.} $text ""]]} {
            error "metal timing: unread report for $args: $text"
        }
        return unconstrained
    }
    return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

# Report the worst slack of the mode, and the worst through each touched net
set lines {}
lappend lines [format "%s design setup %.1f hold %.1f" $scene [worst_slack -max] [worst_slack -min]]
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
        lappend lines "$scene net $name setup [worst_of max -through $net] hold [worst_of min -through $net]"
    }
}

# Time every register on a touched clock net, to its data pins and from its clock pin
# A clock net that a change touches is routed again whole, so each of its sinks gets new clock wiring.
proc register_slack {pins path_delay direction} {
    if {![llength $pins]} {
        return unconstrained
    }
    return [worst_of $path_delay $direction $pins]
}
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $clock_pin]
        set cell_name [get_full_name $cell]
        if {![dict exists $registers $cell_name] || [get_property $clock_pin lib_pin_name] ne "CLK"} {
            continue
        }
        set data_pins [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
        lappend lines "$scene clock $name register $cell_name to\
            setup [register_slack $data_pins max -to] hold [register_slack $data_pins min -to]"
        lappend lines "$scene clock $name register $cell_name from\
            setup [register_slack $clock_pin max -from] hold [register_slack $clock_pin min -from]"
    }
}
set handle [open $stage_output.rpt w]
foreach line $lines {
    puts "metal timing: $line"
    puts $handle $line
}
close $handle
