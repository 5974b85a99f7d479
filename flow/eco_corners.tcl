# Slack of the ECO's layout at one corner

set clock_tree_built 1
if {![info exists ::env(STAGE_CORNER)]} {
    error "eco corner: STAGE_CORNER names no corner"
}
source flow/load.tcl
set corner [lindex $corner_names 0]

# Time the extracted wires with this corner alone
# With both corners in one session a divided clock can take the slow latency at the fast corner,
# so the ECO's own figures are checked here one corner a session.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Report each mode and stop on a miss
set lines {}
set missed 0
foreach mode $mode_names {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    lappend lines [format "%s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr missed
    }
}
set handle [open $stage_output.rpt w]
foreach line $lines {
    puts "eco corner: $line"
    puts $handle $line
}
close $handle
if {$missed} {
    error "eco corner: $missed scenes miss at the $corner corner"
}
