# Stage report

set report_file $stage_output.rpt
puts "report: $report_file"

# Size
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set cell_count 0
set slvt_count 0
set logic_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr logic_count
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
    }
}
set slvt_share [expr {$logic_count ? 100.0 * $slvt_count / $logic_count : 0.0}]

# Timing by scene
set lines {}
lappend lines [format "cells %d without fill, logic cells %d, SLVT %d (%.1f%%)" $cell_count $logic_count $slvt_count $slvt_share]
lappend lines [format "core %.1f um2, cells, taps and macros %.1f um2, utilization %.1f%%" $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]
foreach mode $mode_names {
    foreach corner $corner_names {
        set scene ${mode}_${corner}
        lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
set handle [open $report_file w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $stage_output.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $stage_output.paths.rpt
