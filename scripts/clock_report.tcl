# Clock skew and insertion delay of cep_top

set clock_tree_built 1
source flow/load.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Extract routed wires, or estimate them from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
puts "clock report: [llength [all_registers -clock_pins]] clock pins"

# Collect the late rising arrival at every register and bank clock pin
# Each arrival is keyed by scene and clock, from the tags of the timer's paths; a pin counts once.
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set kind [expr {[get_property [$pin instance] ref_name] eq $sram_master ? "bank" : "flop"}]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $latest $scene,$clock,$kind] || $time > [dict get $latest $scene,$clock,$kind]} {
                dict set latest $scene,$clock,$kind $time
            }
        }
    }
    $paths finish
    dict for {key time} $latest {
        lappend arrivals($key) $time
    }
}

# Report spread and mean by scene and clock
set report [open $stage_output.clock.rpt w]
set header [format "%-12s %-10s %-5s %6s %9s %9s %9s %9s" scene clock kind pins min_ps mean_ps max_ps spread_ps]
puts $header
puts $report $header
foreach key [lsort [array names arrivals]] {
    lassign [split $key ,] scene clock kind
    set values $arrivals($key)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-12s %-10s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $scene $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $line
    puts $report $line
}

# Count the tree's buffers and inverters under each gate, and on the trunk from the clock select
# A tree cell belongs to the first cell above it that is neither a buffer nor an inverter.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set tree_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set cell $inst
    set root "port"
    while {1} {
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set above [expr {$input eq "" ? "" : [net_driver $input]}]
        if {$above eq ""} {
            break
        }
        if {[regexp {^(BUF|INV)} [[$above getMaster] getName]]} {
            set cell $above
            continue
        }
        set root [regsub {\.u_(icg|select)$} [$above getName] {}]
        if {[string match ICG* [[$above getMaster] getName]] && ![string match *.u_icg [$above getName]]} {
            set root "inferred gates"
        }
        break
    }
    dict incr tree_cells $root
}
set total [tcl::mathop::+ 0 {*}[dict values $tree_cells]]
set line [format "tree buffers and inverters: %d" $total]
puts $line
puts $report $line
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $tree_cells]] {
    set line [format "  %4d below %s" $count $root]
    puts $line
    puts $report $line
}
close $report
puts "clock report: written to $stage_output.clock.rpt"
