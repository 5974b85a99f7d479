# Timer session on a routed DEF

# Load one mode at one corner, as the sign-off times them
# Two modes' input delays with a reference pin clash in one OpenROAD session, and the port budgets
# take their reference register at each corner alone.
source flow/settings.tcl
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
foreach name {STAGE_MODE STAGE_CORNER SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "load def: $name is not set"
    }
}
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)
if {$mode ni $mode_names} {
    error "load def: no mode $mode among $mode_names"
}
set index [lsearch -exact $view_corner_names $corner]
if {$index < 0} {
    error "load def: no corner $corner among $view_corner_names"
}
set file_corner [lindex $view_corner_files $index]
set scene ${mode}_$corner
if {![info exists timer_threads]} {
    set timer_threads 4
}
set_thread_count $timer_threads
set load_start [clock seconds]
puts "load def: $stage_input in mode $mode at the $corner corner"

# Read the kit's views of this corner
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
set library_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty $library_dir/asap7sc7p5t_[string map [list % ${flavor}VT_${file_corner}_nldm] $group]
    }
}
read_liberty $::env(SRAM_LIB)
read_def $stage_input
puts "load def: read in [expr {[clock seconds] - $load_start}] s"

# Read the wires before the constraints
# The port budgets take their reference register from the clock arrivals that the timer holds when
# the SDC is read. A session that sets spef_dir reads the corner's SPEF from that folder, and any
# other extracts the layout.
if {[info exists spef_dir] && $spef_dir ne ""} {
    set parasitics $spef_dir/$file_corner.spef
    if {![file exists $parasitics]} {
        error "load def: no SPEF $parasitics"
    }
    read_spef $parasitics
} else {
    # Give the cut layers the kit's via resistance, which the rules file lacks
    # With it the extraction equals the sign-off's, which the timer's reading of the port budgets needs.
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $layer_rc_m8
    set_layer_rc -layer M9 -resistance $layer_rc_m9

    # Hand the extraction to the timer through a SPEF of this session alone
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_output.spef
    read_spef $stage_output.spef
    file delete $stage_output.spef
    set parasitics "extracted parasitics"
}
puts "load def: wires read in [expr {[clock seconds] - $load_start}] s"

# Leave a clock gate's enable unknown where the mode holds it at 1
# OpenSTA passes no rising edge through an ICG whose ENA or SE is a constant 1, which in shift mode,
# where scan_en holds every SE high, left the gated registers without their rising clock edge and
# the port budgets with another reference register. Each case analysis of the SDC is followed by
# this, so that the reference registers are taken with the gates passing the clock. The timer warns
# once for each pin whose propagated value the setting overrides (STA-1521).
proc release_gate_enables {} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
    set held {}
    foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
    if {[llength $held]} {
        set_logic_dc $held
    }
    return [llength $held]
}
suppress_message STA 1521

# Read the mode's constraints behind the built tree
set clock_tree_built 1
rename set_case_analysis set_case_analysis_of_sdc
proc set_case_analysis {args} {
    set_case_analysis_of_sdc {*}$args
    puts "load def: [release_gate_enables] clock gate enables held at 1 left unknown"
}
read_sdc constraints/${grade_name}_${mode}.sdc
rename set_case_analysis {}
rename set_case_analysis_of_sdc set_case_analysis
set_propagated_clock [all_clocks]
puts "load def: $scene timed on $parasitics, [expr {[clock seconds] - $load_start}] s"
