# Timing repair of cep_top behind the tree

# Read the port budgets against the built tree
set clock_tree_built 1
source flow/load.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Find the scan inputs and the scan output that a net reaches through repeaters
# A spare flop is never a chain member, so one met on a chain stops the walk.
proc scan_loads {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && ![string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend found PORT
            }
        }
    }
    return $found
}

# Take the early and late clock arrival at a pin in one scene
proc clock_arrivals {pin scene} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach edge {min max} {
        set time ""
        set paths [$vertex path_iterator rise $edge]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_scene] && $path_scene eq $scene} {
                set value [sta::time_sta_ui [$path arrival]]
                if {$time eq "" || ($edge eq "min" ? $value < $time : $value > $time)} {
                    set time $value
                }
            }
        }
        $paths finish
        if {$time eq ""} {
            error "repair timing: no clock arrival at $pin in $scene"
        }
        lappend times $time
    }
    return $times
}

# Trace each chain from its scan input
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "repair timing: chain $chain forks or stops after [llength $order] flops"
        }
        set next [lindex $loads 0]
        if {$next eq "PORT"} {
            break
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    lappend chains $order
}

# Find each flop's branch of the shift clock tree
# A branch lists the clock nets from the flop up to the root, each with the clock pessimism that a
# path shares up to its driver; the tree's buffers, inverters and gates pass the clock on. Shift hold
# binds at the fast corner.
set scene shift_fast
set_mode shift
proc clock_branch {net} {
    global branches scene
    if {[info exists branches($net)]} {
        return $branches($net)
    }
    set branch {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        lassign [clock_arrivals "[$driver getName]/[[$iterm getMTerm] getName]" $scene] early late
        set branch [list $net [expr {$late - $early}]]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend branch {*}[clock_branch [[$driver findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend branch {*}[clock_branch [[$driver findITerm CLK] getNet]]
        }
    }
    set branches($net) $branch
    return $branch
}
foreach order $chains {
    foreach inst $order {
        set name [$inst getName]
        set arrivals($name) [clock_arrivals $name/CLK $scene]
        set branch($name) [clock_branch [[$inst findITerm CLK] getNet]]
        set common($name) [dict create {*}$branch($name)]
        lassign [$inst getLocation] x y
        set place($name) [list $x $y]
    }
}

# Price a hop by its clock skew at hold, capture late against launch early, and by its wire
proc hop_skew {from to} {
    global arrivals branch common
    set pessimism 0.0
    foreach {net shared} $branch($from) {
        if {[dict exists $common($to) $net]} {
            set pessimism $shared
            break
        }
    }
    return [expr {[lindex $arrivals($to) 1] - [lindex $arrivals($from) 0] - $pessimism}]
}
proc hop_wire {from to} {
    global place units
    lassign $place($from) from_x from_y
    lassign $place($to) to_x to_y
    return [expr {double(abs($from_x - $to_x) + abs($from_y - $to_y)) / $units}]
}

# Order each chain again along the clock tree
# Chains stitched by location hop between far branches of the tree, and a hop whose capture clock
# comes late on a long unshared branch misses hold in shift. Each chain keeps its flops, its first and
# its last flop. Between them, the next flop is the one of the next few in location order that costs
# least, a micron of wire against a picosecond of skew over the limit, and one left behind too long
# goes next.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set ordered {}
foreach order $chains {
    set names [lmap inst $order {$inst getName}]
    set last [lindex $names end]
    set current [lindex $names 0]
    set result [list $current]
    set waiting [lrange $names 1 end-1]
    set pool {}
    set taken 0
    while {[llength $waiting] || [llength $pool]} {
        while {[llength $pool] < $scan_order_window && [llength $waiting]} {
            set waiting [lassign $waiting name]
            lappend pool [list $taken $name]
            incr taken
        }
        set pick [lindex $pool 0]
        if {[lindex $pick 0] >= $taken - 2 * $scan_order_window} {
            set best ""
            foreach entry $pool {
                set cost [expr {[hop_wire $current [lindex $entry 1]] + max(0.0, [hop_skew $current [lindex $entry 1]] - $scan_order_skew)}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set pick $entry
                }
            }
        }
        set pool [lsearch -all -inline -not -exact $pool $pick]
        set current [lindex $pick 1]
        lappend result $current
    }
    lappend result $last
    lappend ordered $result
}

# Wire the new order and take out repeaters left without a load
set dead_nets {}
set chain 0
foreach old $chains new $ordered {
    set skew_before 0
    set skew_after 0
    set wire_before 0.0
    set wire_after 0.0
    foreach path [list [lmap inst $old {$inst getName}] $new] kind {before after} {
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set wire_$kind [expr {[set wire_$kind] + [hop_wire $from $to]}]
            if {[hop_skew $from $to] > $scan_order_skew} {
                incr skew_$kind
            }
        }
    }
    foreach from [lrange $new 0 end-1] to [lrange $new 1 end] {
        set scan_input [[$block findInst $to] findITerm SI]
        set source [[[$block findInst $from] findITerm QN] getNet]
        set previous [$scan_input getNet]
        if {$previous ne $source} {
            $scan_input disconnect
            $scan_input connect $source
            lappend dead_nets $previous
        }
    }
    puts [format "repair timing: chain %d, hops over %.0f ps of skew %d before and %d after, wire %.0f um before and %.0f um after" \
        $chain $scan_order_skew $skew_before $skew_after $wire_before $wire_after]
    incr chain
}
set removed 0
foreach net [lsort -unique $dead_nets] {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts "repair timing: chains ordered along the tree, $removed repeaters left without a load removed"
set_mode [lindex $mode_names 0]
estimate_parasitics -placement

# Repair setup, then hold at both corners in both modes
repair_setup
repair_hold

# Legalize
detailed_placement
check_placement

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
