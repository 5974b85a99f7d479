# Hold buffers of cep_top by endpoint class

source flow/settings.tcl
source scripts/slow_corner.tcl
set_thread_count 4
set layout $::env(HOLD_LAYOUT)
set report_file $::env(HOLD_REPORT)
set activity [expr {[info exists ::env(HOLD_ACTIVITY)] ? $::env(HOLD_ACTIVITY) : ""}]
set activity_scope [expr {[info exists ::env(HOLD_ACTIVITY_SCOPE)] ? $::env(HOLD_ACTIVITY_SCOPE) : "cep_activity_tb/bench/dut"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
puts "hold buffers: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a net forward through repeaters to the pins and ports that it serves
proc served_loads {net} {
    set loads {}
    set waiting [list $net]
    set seen [dict create]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend loads [list PORT [$term getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            } else {
                lappend loads [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# Follow a net back through repeaters and tell whether an input port drives it
proc port_driven {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return 1
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# Sort each cell of hold repair by the endpoints it serves
# A cell that serves several classes counts once, in the first of bank, scan, port and other.
set classes {bank scan port other}
foreach class $classes {
    set members($class) {}
    set area($class) 0.0
    set delay_count($class) 0
}
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set kinds {}
    foreach load [served_loads [[$inst findITerm Y] getNet]] {
        lassign $load target pin
        if {$target eq "PORT"} {
            lappend kinds [expr {[string match scan_out* $pin] ? "scan" : "port"}]
        } elseif {[[$target getMaster] isBlock]} {
            lappend kinds bank
        } elseif {$pin eq "SI" && [string match SDFH* [[$target getMaster] getName]]} {
            lappend kinds scan
        } else {
            lappend kinds other
        }
    }
    if {"port" ni $kinds && [port_driven [[$inst findITerm A] getNet]]} {
        lappend kinds port
    }
    set class other
    foreach candidate $classes {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }
    lappend members($class) $inst
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match HB* [$master getName]]} {
        incr delay_count($class)
    }
}
set total [tcl::mathop::+ {*}[lmap class $classes {llength $members($class)}]]
puts "hold buffers: $total cells of hold repair in $layout ([join [lmap {name count} $masters {format "%d %s" $count $name}] ", "])"

# Count the delay cells that buffer inputs at the pins apart, since layout puts them in before repair
set pin_delays {}
set pin_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match port_buffer* [$inst getName]] && [string match HB* [$master getName]]} {
        lappend pin_delays $inst
        set pin_area [expr {$pin_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}

# Measure full-load power at the slow corner where an activity is given
set measured [expr {$activity ne ""}]
if {$measured} {
    if {![file exists $activity]} {
        puts "hold buffers: FAIL, activity $activity is missing"
        exit 1
    }
    read_slow_corner $::env(SRAM_LIB)
    if {$spef ne ""} {
        read_spef $spef
    } else {
        set spef [file rootname $report_file].spef
        extract_to_spef $spef
    }
    read_saif -scope $activity_scope $activity
    set annotated_pct [annotated_percent]
    if {$annotated_pct eq ""} {
        puts "hold buffers: FAIL, the annotation of $activity cannot be read"
        exit 1
    }
    puts [format "hold buffers: %.1f%% of pins annotated from %s" $annotated_pct $activity]
    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    set cell_power [expr {1000.0 * ([lindex $design 3] - [lindex $design 19] - [lindex $design 23])}]
    foreach class [concat $classes pins] {
        set power($class) 0.0
        foreach inst [expr {$class eq "pins" ? $pin_delays : $members($class)}] {
            set cell [sta::find_instance [$inst getName]]
            set power($class) [expr {$power($class) + 1000.0 * [lindex [sta::instance_power $cell $scene] 3]}]
        }
    }
}

# Write the table
set handle [open $report_file w]
puts $handle "class\tcells\tdelay_cells\tarea_um2\tpower_mw\tpower_pct"
set header [format "%-6s %6s %11s %9s %9s %7s" class cells delay_cells area_um2 power_mw share]
puts $header
set sum_area 0.0
set sum_power 0.0
foreach class $classes {
    set count [llength $members($class)]
    set sum_area [expr {$sum_area + $area($class)}]
    if {$measured} {
        set sum_power [expr {$sum_power + $power($class)}]
        set power_text [format %.4f $power($class)]
        set share_text [format %.2f [expr {100.0 * $power($class) / $cell_power}]]
    } else {
        set power_text -
        set share_text -
    }
    puts $handle [join [list $class $count $delay_count($class) [format %.3f $area($class)] $power_text $share_text] "\t"]
    puts [format "%-6s %6d %11d %9.3f %9s %7s" $class $count $delay_count($class) $area($class) $power_text $share_text]
}
if {$measured} {
    puts [format "%-6s %6d %11s %9.3f %9.4f %7.2f" total $total "" $sum_area $sum_power [expr {100.0 * $sum_power / $cell_power}]]
    puts [format "%-6s %6d %11d %9.3f %9.4f %7.2f  (delay cells at the input pins)" pins [llength $pin_delays] [llength $pin_delays] \
        $pin_area $power(pins) [expr {100.0 * $power(pins) / $cell_power}]]
    puts $handle [join [list pins [llength $pin_delays] [llength $pin_delays] [format %.3f $pin_area] [format %.4f $power(pins)] \
        [format %.2f [expr {100.0 * $power(pins) / $cell_power}]]] "\t"]
    puts [format "hold buffers: standard-cell power at full load %.3f mW at the slow corner" $cell_power]
} else {
    puts [format "%-6s %6d %11s %9.3f" total $total "" $sum_area]
    puts [format "%-6s %6d %11d %9.3f  (delay cells at the input pins)" pins [llength $pin_delays] [llength $pin_delays] $pin_area]
    puts $handle [join [list pins [llength $pin_delays] [llength $pin_delays] [format %.3f $pin_area] - -] "\t"]
    puts "hold buffers: power not measured, since no activity was given"
}
close $handle
puts "hold buffers: written to $report_file"
