# Layout session start with the wires read ahead of the constraints

# Read the wires when the constraints are first read
# The port budgets take their reference register from the clock arrivals that the timer holds when the
# SDC is read, so the wires must be in by then, as in the sign-off's timing. Read after the SDC, they
# left the fast corner's port hold of r16 counted from another register, 1.4 ps earlier. A session
# that sets spef_dir reads the corner's SPEF from that folder, and any other extracts the layout.
rename read_sdc read_sdc_unwired
proc read_sdc {args} {
    if {![info exists ::parasitics]} {
        set file_corner [lindex $::corner_files 0]
        if {[info exists ::spef_dir] && $::spef_dir ne ""} {
            set ::parasitics $::spef_dir/$file_corner.spef
            read_spef $::parasitics
        } else {
            set ::parasitics "extracted parasitics"
            extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
        }
    }
    read_sdc_unwired {*}$args
}
source flow/load.tcl
rename read_sdc {}
rename read_sdc_unwired read_sdc
if {![info exists parasitics]} {
    error "load: the layout was loaded without reading its constraints"
}
