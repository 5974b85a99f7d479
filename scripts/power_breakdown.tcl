# Power of every cell for the breakdown

source flow/settings.tcl
source scripts/slow_corner.tcl
set_thread_count 4
set layout $::env(CHECK_LAYOUT)
set out_dir $::env(BREAKDOWN_SESSION)
file mkdir $out_dir
puts "breakdown: reading $layout.odb"
read_db $layout.odb
read_slow_corner $::env(CHECK_SRAM_LIB)

# Read the parasitics that the power check read
# The check's extraction is written to a SPEF and read back, and the same file gives the same wires here.
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
    puts "breakdown: FAIL, no SPEF at '$spef'"
    exit 1
}
read_spef $spef
puts "breakdown: parasitics from $spef"
set scene [sta::cmd_scene]

# Write the cells with their kind and threshold voltage, and their pins with the nets
# Fill, decap and tap cells have no signal pins and draw no power in the timer. They are only counted.
set cell_handle [open $out_dir/cells.tsv w]
puts $cell_handle "instance\tmaster\tkind\tvt"
set pin_handle [open $out_dir/pins.tsv w]
puts $pin_handle "instance\tpin\tdirection\tclock\tnet"
set physical [dict create]
set flops {}
set cells {}
set clock_ports [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_property $inst full_name]
    set master [get_property $inst ref_name]

    # List the pins, marking the Liberty clock pins
    set pin_lines {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set port [get_property $pin name]
        set key $master/$port
        if {![dict exists $clock_ports $key]} {
            set library_port [get_property $pin liberty_port]
            dict set clock_ports $key [expr {$library_port ne "" && [get_property $library_port is_clock]}]
        }
        set net [$pin net]
        set net_name [expr {$net eq "NULL" || $net eq "" ? "" : [get_property $net full_name]}]
        lappend pin_lines "$name\t$port\t[get_property $pin direction]\t[dict get $clock_ports $key]\t$net_name"
    }
    $iterator finish
    if {![llength $pin_lines]} {
        dict incr physical $master
        continue
    }

    # Sort the cell by its Liberty view
    if {[get_property $inst is_macro]} {
        set kind macro
    } elseif {[get_property $inst is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $inst is_sequential]} {
        set kind flop
        lappend flops $inst
    } elseif {[get_property $inst is_buffer]} {
        set kind buffer
    } elseif {[get_property $inst is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    if {![regexp {_(L|R|SL)$} $master -> vt]} {
        set vt -
    }
    puts $cell_handle "$name\t$master\t$kind\t$vt"
    puts $pin_handle [join $pin_lines "\n"]
    if {$kind ne "macro"} {
        lappend cells $inst
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $pin_handle "\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t0\t$net_name"
}
close $cell_handle
close $pin_handle
set physical_count [tcl::mathop::+ 0 {*}[dict values $physical]]
puts "breakdown: [llength $cells] standard cells with signal pins, [llength $flops] of them flops, and $physical_count without"

# Write the pin and wire capacitance of every net, as the timer loads the driver at the slow corner
set net_handle [open $out_dir/nets.tsv w]
puts $net_handle "net\tpin_cap_ff\twire_cap_ff"
foreach net [get_nets *] {
    puts $net_handle [format "%s\t%.6f\t%.6f" [get_property $net full_name] \
        [expr {1e15 * [$net pin_capacitance $scene max]}] [expr {1e15 * [$net wire_capacitance $scene max]}]]
}
close $net_handle

# Sort the flop pins into clock and data pins
set clock_pins {}
set data_inputs {}
set data_outputs {}
foreach inst $flops {
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set key [get_property $inst ref_name]/[get_property $pin name]
        if {[dict get $clock_ports $key]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend data_inputs $pin
        } else {
            lappend data_outputs $pin
        }
    }
    $iterator finish
}

# Write internal, switching and leakage power of the given cells, in watts
proc write_power {file_name instances} {
    set handle [open $file_name w]
    puts $handle "instance\tinternal_w\tswitching_w\tleakage_w"
    foreach inst $instances {
        lassign [sta::instance_power $inst $::scene] internal switching leakage
        puts $handle "[get_property $inst full_name]\t$internal\t$switching\t$leakage"
    }
    close $handle
}

# Give the pins no toggles and keep their duty, so that the Liberty conditions stay as read
# The timer keeps its own activity on some clock pins, which it takes from the clock (origin
# propagated or clock) whatever is set; those pins are returned.
proc quiet_pins {pins} {
    set duties {}
    foreach pin $pins {
        lappend duties [lindex [get_property $pin activity] 1]
    }
    foreach pin $pins duty $duties {
        set_power_activity -pins $pin -activity 0 -duty $duty
    }
    set kept {}
    foreach pin $pins {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend kept $pin
        }
    }
    return $kept
}

# Write pins with the activity that the timer takes for them
proc write_activity {file_name pins} {
    set handle [open $file_name w]
    puts $handle "pin\tdensity_per_s\tduty\torigin"
    foreach pin $pins {
        puts $handle [join [concat [get_property $pin full_name] [get_property $pin activity]] "\t"]
    }
    close $handle
}

# Read each run's activity, with the flops' pins quiet in turn
set totals [open $out_dir/totals.tsv w]
puts $totals "run\tinternal_w\tswitching_w\tleakage_w\ttotal_w\ttimer_sequential_w\ttimer_combinational_w\ttimer_clock_w\tannotated_pct"
foreach {run activity} $::env(CHECK_ACTIVITY) {
    set annotated_pct [read_run_activity breakdown $run $activity]

    # Take the standard-cell total as the power check does, the design less macros and pads
    set power [sta::design_power $scene]
    set row [concat $run [standard_cell_power $power]]
    foreach index {7 11 15} {
        lappend row [lindex $power $index]
    }
    puts $totals [join [concat $row [format %.1f $annotated_pct]] "\t"]
    puts [format "breakdown: %s standard cells %.3f mW" $run [expr {1000.0 * [lindex $row 4]}]]
    write_power $out_dir/${run}_cells.tsv $cells

    # List the pins that take no activity from the file
    set unread {}
    foreach inst $cells {
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[lindex [get_property $pin activity] 2] ne "saif"} {
                lappend unread $pin
            }
        }
        $iterator finish
    }
    write_activity $out_dir/${run}_unread.tsv $unread

    # Read the flops again with their data inputs quiet, then with their outputs quiet too
    set kept [quiet_pins $data_inputs]
    write_power $out_dir/${run}_flops_clock_q.tsv $flops
    set kept [concat $kept [quiet_pins $data_outputs]]
    write_power $out_dir/${run}_flops_clock.tsv $flops
    write_activity $out_dir/${run}_kept_data.tsv $kept

    # Read them with their clock pins alone quiet
    unset_power_activity -pins [concat $data_inputs $data_outputs]
    read_saif -scope $::env(CHECK_ACTIVITY_SCOPE) $activity
    write_activity $out_dir/${run}_kept_clock.tsv [quiet_pins $clock_pins]
    write_power $out_dir/${run}_flops_data.tsv $flops
    unset_power_activity -pins $clock_pins
    puts "breakdown: $run written to $out_dir"
}
close $totals
puts "breakdown: session done"
