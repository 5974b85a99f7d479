# Layout session start

source flow/settings.tcl
set_thread_count $thread_count
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
puts "stage: $stage_input -> $stage_output"

# Load one corner alone where a view asks for it
# With both corners in one session, a timing view of the fast corner gets the slow clock-to-output.
if {[info exists ::env(STAGE_CORNER)]} {
    set index [lsearch -exact $view_corner_names $::env(STAGE_CORNER)]
    if {$index < 0} {
        error "load: no corner $::env(STAGE_CORNER) among $view_corner_names"
    }
    set corner_names [lindex $view_corner_names $index]
    set corner_files [lindex $view_corner_files $index]
}

# Read the kit's views
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

# Read Liberty by corner
# The SRAM view is the run-time copy whose energy carries the specified access power.
set library_dir $platform_dir/lib/NLDM
foreach corner $corner_names file_corner $corner_files {
    set libraries($corner) {}
    foreach flavor $vt_flavors {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            set file $library_dir/asap7sc7p5t_[string map [list % ${flavor}VT_${file_corner}_nldm] $group]
            read_liberty $file
            lappend libraries($corner) $file
        }
    }
}
read_liberty $::env(SRAM_LIB)
foreach corner $corner_names {
    lappend libraries($corner) $::env(SRAM_LIB)
}

# Read the design
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $design_top
} else {
    read_db $stage_input
}

# Time each mode at both corners, then read its constraints
# The scenes come first, since behind a built tree the port budgets measure the tree's arrivals.
foreach mode $mode_names {
    set_mode $mode
    foreach corner $corner_names {
        define_scene ${mode}_${corner} -mode $mode -liberty $libraries($corner)
    }
}
foreach mode $mode_names {
    read_sdc -mode $mode constraints/${grade_name}_${mode}.sdc
}
set_mode [lindex $mode_names 0]

# Set wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $layer_rc_m8
set_layer_rc -layer M9 -resistance $layer_rc_m9

# Bar SLVT but from setup repair
set_dont_use [concat $dont_use_cells $sparing_cells]

# Repair setup with SLVT allowed
# Lifting the bar on SLVT lifts it on the SLVT masters of the barred list too, so that list is barred again.
proc repair_setup {{margin ""} args} {
    if {$margin eq ""} {
        set margin $::setup_margin
    }
    unset_dont_use $::sparing_cells
    set_dont_use $::dont_use_cells
    repair_timing -setup -setup_margin $margin {*}$args
    set_dont_use $::sparing_cells
}

# Repair hold with the delay cells allowed
proc repair_hold {{margin ""} args} {
    if {$margin eq ""} {
        set margin $::hold_margin
    }
    if {[llength $::delay_cells]} {
        unset_dont_use $::delay_cells
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $::delay_cells]} {
        set_dont_use $::delay_cells
    }
}

# Stop at an unconstrained endpoint, a missing delay or an unclocked register in any mode
proc check_constraints {} {
    foreach mode $::mode_names {
        set_mode $mode
        if {![check_setup -verbose]} {
            error "constraints: check_setup finds faults in mode $mode"
        }
    }
    set_mode [lindex $::mode_names 0]
}
