# Standard-cell power of the bench's runs

source flow/settings.tcl
source scripts/slow_corner.tcl
set_thread_count 4
set layout $::env(CHECK_LAYOUT)
set report_file $::env(CHECK_POWER_REPORT)
puts "power: reading $layout.odb"
read_db $layout.odb

# Read the slow corner, with the run-time SRAM view that carries the specified access energy
read_slow_corner $::env(CHECK_SRAM_LIB)

# Take parasitics from a given SPEF, else extract the routed wires, else estimate from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
    set spef_file [file rootname $report_file].spef
    extract_to_spef $spef_file
    set parasitics "extracted from $routed routed nets into $spef_file"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed nets"
}
puts "power: parasitics $parasitics"
report_parasitic_annotation

# Report each run's activity
set handle [open $report_file w]
puts $handle "run\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tmacro_mw\tannotated_pct"
foreach {run activity} $::env(CHECK_ACTIVITY) {
    set annotated_pct [read_run_activity power $run $activity]
    set power [sta::design_power [sta::cmd_scene]]
    set cells [lmap value [standard_cell_power $power] {expr {1000.0 * $value}}]
    set macro_mw [expr {1000.0 * [lindex $power 19]}]
    puts $handle [join [concat $run [lmap value $cells {format %.4f $value}] [format %.4f $macro_mw] [format %.1f $annotated_pct]] "\t"]
    puts [format "power: %s standard cells %.3f mW, macros %.3f mW, %.1f%% of pins annotated" \
        $run [lindex $cells 3] $macro_mw $annotated_pct]

    # Add up the spares and revision partners, whose only activity is the spare flops' and gates' clock
    set spare_count 0
    set spare_leakage 0.0
    set spare_total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || [string match *.u_partner [$inst getName]]} {
            set values [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
            set spare_leakage [expr {$spare_leakage + 1000.0 * [lindex $values 2]}]
            set spare_total [expr {$spare_total + 1000.0 * [lindex $values 3]}]
            incr spare_count
        }
    }
    puts [format "power: %s spares and revision partners, %d cells, %.4f mW, of which leakage %.4f mW" \
        $run $spare_count $spare_total $spare_leakage]
    report_power -digits 4
    report_power -highest_power_instances 20
}
close $handle
puts "power: written to $report_file"
