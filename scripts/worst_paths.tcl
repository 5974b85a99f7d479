# Worst paths of a layout in one mode at one corner

set spef_dir ""
if {[info exists ::env(WORST_PATHS_SPEF_DIR)]} {
    set spef_dir $::env(WORST_PATHS_SPEF_DIR)
}
source flow/load_def.tcl
set count 10
if {[info exists ::env(WORST_PATHS_COUNT)]} {
    set count $::env(WORST_PATHS_COUNT)
}

# Pick the check of this scene
# Setup binds at the slow corner and hold at the fast one, so each gets the corner that binds it.
set checks [dict create func_slow {max setup} func_fast {min hold} shift_fast {min hold}]
if {![dict exists $checks $scene]} {
    error "worst paths: no check in scene $scene"
}
lassign [dict get $checks $scene] side kind

# Find the worst path to each endpoint and keep the worst of them
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 $count-1]
if {![llength $ends]} {
    error "worst paths: no $kind path in scene $scene"
}

# Take what the report needs from a path, before any other search frees it
# The capturing register's clock arrival comes in seconds.
proc path_row {end} {
    list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack] \
        [expr {[$end target_clk_delay] * 1e12}] \
        "[get_name [get_property $end startpoint_clock]]>[get_name [get_property $end endpoint_clock]]"
}
set rows [lmap end $ends {path_row $end}]
set worst [lindex $rows 0 2]

# Take the worst hold path from each input port group
set groups {}
if {$kind eq "hold"} {
    foreach {group pattern} {event s_axis_evt_* configuration s_axil_*} {
        set paths [find_timing_paths -path_delay min -from [get_ports $pattern -filter "direction == input"] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "worst paths: no hold path from the $group port in scene $scene"
        }
        lappend groups $group [path_row [lindex $paths 0]]
    }
}

# Format a row with the launching register's clock arrival, read from the expanded report of its path
# The clock pin is the last one before the startpoint, or before the external delay of an input.
proc row_text {row} {
    lassign $row start finish slack capture clocks
    set start_name [get_full_name $start]
    set finish_name [get_full_name $finish]
    set from_port [get_property $start is_port]
    # A register's path starts at its output pin, so the report starts from the register itself.
    set from $start
    if {!$from_port} {
        set from [get_cells -of_objects $start]
    }
    set file $::stage_output.path.rpt
    report_checks -path_delay $::side -from $from -to $finish -format full_clock_expanded -digits 3 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    if {![string match "*Startpoint: *" $text]} {
        error "worst paths: no report of $start_name to $finish_name"
    }
    set launch_edge ""
    set launch ""
    set last_pin_time ""
    set reported_slack ""
    foreach line [split $text "\n"] {
        if {$launch_edge eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            set launch_edge $time
        } elseif {$launch eq "" && [regexp {input external delay} $line]} {
            if {$last_pin_time ne ""} {
                set launch [expr {$last_pin_time - $launch_edge}]
            }
        } elseif {$launch eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
            if {$pin eq $start_name && $last_pin_time ne "" && !$from_port} {
                set launch [expr {$last_pin_time - $launch_edge}]
            }
            set last_pin_time $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set reported_slack $value
        }
    }
    if {$reported_slack eq "" || abs($reported_slack - $slack) > 0.01} {
        error "worst paths: the report of $start_name to $finish_name gives slack '$reported_slack', not $slack"
    }
    if {$launch eq "" && !$from_port} {
        error "worst paths: no clock arrival at the register of $start_name in its report"
    }
    set launch_text [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
    format "%9.1f %9s %9.1f  %-17s %-52s %s" $slack $launch_text $capture $clocks $start_name $finish_name
}

# Write the worst endpoints, then the worst path from each input port group
set handle [open $stage_output.rpt w]
puts $handle [format "%s in mode %s at %s from %s, %d worst endpoints" \
    [string totitle $kind] $mode $file_corner $parasitics [llength $rows]]
puts $handle [format "%13s %9s %9s %9s  %-17s %-52s %s" rank slack launch capture clocks startpoint endpoint]
set rank 0
foreach row $rows {
    puts $handle [format "%13d %s" [incr rank] [row_text $row]]
}
if {[llength $groups]} {
    puts $handle [format "Worst %s from each input port group" $kind]
    foreach {group row} $groups {
        puts $handle [format "%13s %s" $group [row_text $row]]
        puts "worst paths: $kind in scene $scene from the $group port [format %.3f [lindex $row 2]] ps"
    }
}
puts $handle ""
close $handle
puts "worst paths: $kind in scene $scene, worst [format %.3f $worst] ps"
puts "worst paths: wrote $stage_output.rpt"
