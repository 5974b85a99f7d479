# Worst setup ends of a layout, one row an end

if {[info exists ::env(SETUP_ENDS_SPEF_DIR)]} {
    set spef_dir $::env(SETUP_ENDS_SPEF_DIR)
}
source flow/load_def.tcl
set count 400
if {[info exists ::env(SETUP_ENDS_COUNT)]} {
    set count $::env(SETUP_ENDS_COUNT)
}

# Find the worst path to each end
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    error "setup ends: no setup path in scene $scene"
}

# Locate a pin's instance, or a port's pin, in um
proc pin_location {pin} {
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Name a path's clock, or none for an unclocked end
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return "-"
    }
    return [get_name $clock]
}

# Take the late clock arrival at every register and bank clock pin, by instance
# A path's first point is the launching register's output, whose arrival holds its clock-to-output too.
set clock_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            set name [get_full_name [$pin instance]]
            if {![dict exists $clock_arrivals $name] || $time > [dict get $clock_arrivals $name]} {
                dict set clock_arrivals $name $time
            }
        }
    }
    $paths finish
}

# Write each end with its clocks, its data path's cells and wires, and the distance it spans
# Clock arrivals are those after the edge at the clock pin, in ps, at the launching and the capturing
# register; a port's launch is its delay's arrival. The data path's wire delay is the sum of its net arcs, and its
# cells are the drivers along it, the launching register included.
set handle [open $stage_output.tsv w]
puts $handle [join {rank slack_ps start end start_clock end_clock launch_ps capture_ps required_ps setup_ps data_ps cells wire_ps distance_um} "\t"]
set rank 0
set worst [get_property [lindex $ends 0] slack]
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set start_clock [clock_name [get_property $end startpoint_clock]]
    set end_clock [clock_name [get_property $end endpoint_clock]]
    set launch ""
    if {![get_property $start is_port]} {
        set launch [dict get $clock_arrivals [get_full_name [get_cells -of_objects $start]]]
    }
    set cells 0
    set wire 0.0
    set previous_time ""
    set previous_is_driver 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$launch eq ""} {
            set launch $time
        }
        if {[get_property $pin is_port]} {
            set is_driver [expr {[get_property $pin direction] eq "input"}]
        } else {
            set is_driver [expr {[get_property $pin direction] eq "output"}]
        }
        if {$previous_time ne "" && !$is_driver && $previous_is_driver} {
            set wire [expr {$wire + $time - $previous_time}]
        }
        if {$is_driver} {
            incr cells
        }
        set previous_time $time
        set previous_is_driver $is_driver
    }
    lassign [pin_location $start] start_x start_y
    lassign [pin_location $finish] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    puts $handle [join [list [incr rank] [format %.1f $slack] [get_full_name $start] [get_full_name $finish] \
        $start_clock $end_clock [format %.1f $launch] [format %.1f $capture] [format %.1f $required] \
        [format %.1f $margin] [format %.1f [expr {$arrival - $launch}]] $cells [format %.1f $wire] [format %.1f $distance]] "\t"]
}
close $handle
puts "setup ends: $rank ends in scene $scene, worst [format %.1f $worst] ps, $stage_output.tsv"
