# Slow-corner power session

# Read every flavor's slow-corner Liberty, the run-time SRAM view and the functional constraints
proc read_slow_corner {sram_lib} {
    set library_dir $::platform_dir/lib/NLDM
    foreach flavor $::vt_flavors {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty $library_dir/asap7sc7p5t_[string map [list % ${flavor}VT_SS_nldm] $group]
        }
    }
    read_liberty $sram_lib
    read_sdc constraints/${::grade_name}_func.sdc
}

# Extract the routed wires into a SPEF and read it back
# Some sessions time only what read_spef brings.
proc extract_to_spef {spef_file} {
    define_process_corner -ext_model_index 0 $::platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# Return the share of pins that the activity annotates, in percent, or an empty string if the report can't be read
proc annotated_percent {} {
    sta::with_output_to_variable text { report_activity_annotation }
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        return ""
    }
    return [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
}

# Read a run's activity and return the share of pins that it annotates, or stop the session
proc read_run_activity {label run activity} {
    puts "$label: reading the activity of $run"
    read_saif -scope $::env(CHECK_ACTIVITY_SCOPE) $activity
    set annotated_pct [annotated_percent]
    if {$annotated_pct eq ""} {
        puts "$label: FAIL, the activity annotation of $run cannot be read"
        exit 1
    }
    return $annotated_pct
}

# Return internal, switching, leakage and total power of the standard cells, in watts
# design_power gives those four for the groups total, sequential, combinational, clock, macro and
# pad, so standard cells are the total less macros and pads.
proc standard_cell_power {power} {
    set cells {}
    foreach index {0 1 2 3} {
        lappend cells [expr {[lindex $power $index] - [lindex $power [expr {16 + $index}]] - [lindex $power [expr {20 + $index}]]}]
    }
    return $cells
}
