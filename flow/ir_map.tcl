# Static IR drop of cep_top

set clock_tree_built 1
source flow/load.tcl
set_thread_count 4
set corner [lindex $corner_names 0]
set scene func_$corner
set_mode func

# Take the supply from the corner's LVT register library
set conditions_file [lsearch -inline -glob $libraries($corner) *SEQ_LVT*]
set handle [open $conditions_file]
set text [read $handle]
close $handle
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply]} {
    error "ir: no VDD voltage in $conditions_file"
}
puts "ir: supply $supply V from [file tail $conditions_file]"

# Time the extracted wires and the full-load activity
read_spef $::env(IR_SPEF)
read_saif -scope $::env(IR_ACTIVITY_SCOPE) $::env(IR_ACTIVITY)
sta::with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "ir: the activity annotation cannot be read"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_pct < 95.0} {
    error [format "ir: only %.1f%% of pins have activity from %s" $annotated_pct $::env(IR_ACTIVITY)]
}
set power [sta::design_power [sta::cmd_scene]]
set total_mw [expr {1000.0 * [lindex $power 3]}]
set macro_mw [expr {1000.0 * [lindex $power 19]}]
puts [format "ir: %.3f mW in all, %.3f mW in the SRAMs, %.1f%% of pins annotated" $total_mw $macro_mw $annotated_pct]
report_power -scene $scene -digits 4

# Read the feed points of each rail
set sources {}
set net_name ""
set handle [open $::env(IR_BUMPS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\.sources\]\s*$} $line]} {
        continue
    } elseif {[regexp {^\s*(\w+)\s*=\s*\[\s*$} $line -> net_name]} {
        dict set sources $net_name {}
    } elseif {$net_name ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
        dict lappend sources $net_name [list $layer $x $y]
    } elseif {[regexp {^\s*\]\s*$} $line]} {
        set net_name ""
    } else {
        error "ir: line not understood in $::env(IR_BUMPS): $line"
    }
}
close $handle

# Solve each rail fed at its bumps alone
# Each feed point covers the width of its M9 strap, since the bump's footprint is already given
# by three points along every strap under it.
set source_size [lindex $strap_m9 0]
set feed_layer M9
set summary [list [join {net rail_v supply_v worst_v worst_drop_mv worst_drop_pct average_drop_mv power_mw feed_points} "\t"]]
foreach net_name [list $supply_power $supply_ground] rail_voltage [list $supply 0.0] {
    if {![dict exists $sources $net_name] || ![llength [dict get $sources $net_name]]} {
        error "ir: no feed points for $net_name in $::env(IR_BUMPS)"
    }
    set source_file $stage_output.$net_name.vsrc
    set handle [open $source_file w]
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        if {$layer ne $feed_layer} {
            error "ir: feed point of $net_name on $layer, not on $feed_layer"
        }
        puts $handle "$x, $y, $source_size, $rail_voltage"
    }
    close $handle

    set voltage_file $stage_output.$net_name.voltage.csv
    analyze_power_grid -net $net_name -corner $scene -vsrc $source_file -voltage_file $voltage_file

    # Find the worst and the mean drop over the cells' supply pins
    set handle [open $voltage_file]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir: unknown columns in $voltage_file: $header"
    }
    set count 0
    set drop_sum 0.0
    set worst_drop -1.0
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        if {![string is double -strict $voltage]} {
            error "ir: no voltage in line of $voltage_file: $line"
        }
        set drop [expr {abs($rail_voltage - $voltage)}]
        set drop_sum [expr {$drop_sum + $drop}]
        incr count
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_voltage $voltage
        }
    }
    close $handle
    if {!$count} {
        error "ir: no pins in $voltage_file"
    }
    set worst_pct [expr {100.0 * $worst_drop / $supply}]
    lappend summary [join [list $net_name $rail_voltage $supply $worst_voltage [format %.3f [expr {1000.0 * $worst_drop}]] \
        [format %.3f $worst_pct] [format %.3f [expr {1000.0 * $drop_sum / $count}]] [format %.3f $total_mw] \
        [llength [dict get $sources $net_name]]] "\t"]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% of %s V, over %d pins from %d feed points" \
        $net_name [expr {1000.0 * $worst_drop}] $worst_pct $supply $count [llength [dict get $sources $net_name]]]
}

# Write the figures of both rails
set handle [open $stage_output.ir.tsv w]
puts $handle [join $summary "\n"]
close $handle
puts "ir: wrote $stage_output.ir.tsv"
