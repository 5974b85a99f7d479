# Clock tree of cep_top

source flow/load.tcl
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Move each leaf gate to the centre of its loads
# The entry, head and row-group gates each clock a few hundred flops or sixteen row gates spread over
# a node's column, and global placement leaves them by their enable logic, up to 50 um off. At the
# centre the subtree below reaches every load in the fewest levels. The root gates stay at the clock
# entry, where placement fixed them, so that closed gates also stop the long wires to the nodes.
proc load_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set moved 0
set moved_distance 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set leaf 0
    foreach pattern $clock_leaf_gate_patterns {
        if {[string match $pattern $name]} {
            set leaf 1
        }
    }
    if {!$leaf} {
        continue
    }
    set centre [load_centre $inst]
    if {$centre eq ""} {
        continue
    }
    lassign $centre x y count
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    incr moved
    set moved_distance [expr {$moved_distance + abs($x - $old_x) + abs($y - $old_y)}]
}
puts [format "clock tree: %d leaf gates moved to the centres of their loads, %.1f um on average" $moved \
    [expr {$moved ? double($moved_distance) / $moved / $units : 0}]]
detailed_placement
estimate_parasitics -placement

# Estimate clock wires on M5
# The platform's clock value assumes thin lower layers, about three times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from clk through the clock mux
# The SRAMs hang behind their bank gates on the register tree, so no separate macro tree forms.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Put the levels that run every cycle on the fast flavor
# A tree cell whose nearest gate above is a root gate, or none, runs whenever its unit does; those
# below the leaf gates and the inferred gates run a few cycles in a hundred. The fast levels take
# the same cell in the flavor named, with the same footprint, so no cell moves.
proc upper_gate {inst} {
    while 1 {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set inst $driver
    }
}
set swapped 0
if {$clock_fast_flavor ne ""} {
    set db [ord::get_db]
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)\S*_ASAP7_75t_R$} $master]} {
                continue
            }
            set gate [upper_gate $inst]
            set fast 1
            if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
                set fast 0
                foreach pattern $root_gate_patterns {
                    if {[string match $pattern [$gate getName]]} {
                        set fast 1
                    }
                }
            }
            if {$fast} {
                $inst swapMaster [$db findMaster [regsub {_R$} $master _$clock_fast_flavor]]
                incr swapped
            }
        }
    }
    puts "clock tree: $swapped cells on the ungated trunk and below the root gates take flavor $clock_fast_flavor"
    estimate_parasitics -placement
    repair_clock_tree {*}$clock_repair_options
}

# Legalize the tree's cells
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report.tcl
report_clock_skew > $stage_output.skew.rpt
source flow/save.tcl
