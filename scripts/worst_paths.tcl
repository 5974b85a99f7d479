# Worst paths of a layout at one corner

set clock_tree_built 1
if {![info exists ::env(STAGE_CORNER)]} {
    error "worst paths: STAGE_CORNER names no corner"
}

# Time the wires with this corner alone, from the corner's SPEF in a given folder or extracted
set spef_dir ""
if {[info exists ::env(WORST_PATHS_SPEF_DIR)]} {
    set spef_dir $::env(WORST_PATHS_SPEF_DIR)
}
source flow/load_wired.tcl
set_thread_count 4
if {[info exists ::env(REPORT_TIMER)]} {
    source $::env(REPORT_TIMER)
}
set corner [lindex $corner_names 0]
set file_corner [lindex $corner_files 0]
set count 10
if {[info exists ::env(WORST_PATHS_COUNT)]} {
    set count $::env(WORST_PATHS_COUNT)
}

# Pick the checks of this corner
# Setup binds at the slow corner and hold at the fast one, so each gets the corner that binds it.
set checks [dict create slow {{func max setup}} fast {{func min hold} {shift min hold}}]
if {![dict exists $checks $corner]} {
    error "worst paths: no checks at the $corner corner"
}

set handle [open $stage_output.rpt w]
foreach check [dict get $checks $corner] {
    lassign $check mode side kind
    set scene ${mode}_$corner

    # Find the worst path to each endpoint and keep the worst of them
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1]
    set ends [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends] 0 $count-1]
    if {![llength $ends]} {
        error "worst paths: no $kind path in scene $scene"
    }

    puts $handle [format "%s in mode %s at %s from %s, %d worst endpoints" \
        [string totitle $kind] $mode $file_corner $parasitics [llength $ends]]
    puts $handle [format "%4s %9s %9s %9s  %-17s %-52s %s" rank slack launch capture clocks startpoint endpoint]
    set rank 0
    foreach end $ends {
        incr rank
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set slack [get_property $end slack]
        set start_name [get_full_name $start]
        if {[get_property $start is_port]} {
            set from $start
        } else {
            set from [get_property $start instance]
        }

        # Read the launching register's clock arrival from the expanded report of this path
        # The clock pin is the last one before the startpoint, or before the external delay of an input.
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -from $from -to $finish -format full_clock_expanded -digits 3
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
                if {$pin eq $start_name && $last_pin_time ne "" && ![get_property $start is_port]} {
                    set launch [expr {$last_pin_time - $launch_edge}]
                }
                set last_pin_time $time
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
                set reported_slack $value
            }
        }
        if {$reported_slack eq "" || abs($reported_slack - $slack) > 0.01} {
            error "worst paths: the report of $start_name to [get_full_name $finish] gives slack '$reported_slack', not $slack"
        }
        if {$launch eq "" && ![get_property $start is_port]} {
            error "worst paths: no clock arrival at the register of $start_name in its report"
        }
        set launch_text [expr {$launch eq "" ? "-" : [format %.1f $launch]}]

        # Take the capturing register's clock arrival from the path
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set clocks "[get_name [get_property $end startpoint_clock]]>[get_name [get_property $end endpoint_clock]]"

        puts $handle [format "%4d %9.1f %9s %9.1f  %-17s %-52s %s" $rank $slack $launch_text $capture $clocks \
            $start_name [get_full_name $finish]]
    }
    puts $handle ""
    puts "worst paths: $kind in scene $scene, worst [format %.1f [get_property [lindex $ends 0] slack]] ps"
}
close $handle
puts "worst paths: wrote $stage_output.rpt"
