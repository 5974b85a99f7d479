# Post-route ECO of cep_top

set clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# List the worst setup and hold slack of each scene
proc scene_slacks {} {
    set slacks {}
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            set scene ${mode}_${corner}
            lappend slacks $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
        }
    }
    return $slacks
}

# Take each cell's master, place and signal nets
proc cell_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $pins [concat [$inst getLocation] [$inst getOrient]]]
    }
    return $snapshot
}

# Time the routed wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [scene_slacks]
set setup_worst [tcl::mathfunc::min {*}[lmap {scene setup hold} $before {set setup}]]
set hold_worst [tcl::mathfunc::min {*}[lmap {scene setup hold} $before {set hold}]]
puts [format "eco: worst setup %.1f ps against %s, worst hold %.1f ps against %s" \
    $setup_worst $eco_setup_margin $hold_worst $eco_hold_margin]

# Repair setup, then hold, where a scene misses its margin
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
set original [cell_snapshot]
global_route -start_incremental
# Cells stay where they stand, so that the legalizer only moves what repair changed.
if {$setup_worst < $eco_setup_margin} {
    repair_setup $eco_setup_margin -skip_cell_moves
}
# Only the ends under the margin get cells, since the wires are final.
if {$hold_worst < $eco_hold_margin} {
    repair_hold $eco_hold_margin -hold_missed_only
}

# Upsize the x1 drivers of the scan-enable tree
# scan_en is a constant in both modes, so no timer here reads the slew of its tree, while the
# sign-off judges every net. On the first 1.3 layout an INVx1 of the tree drove 11 loads at 322 ps
# at SS, over the 320 ps limit.
set db [ord::get_db]
set tree_nets [list [$block findNet scan_en]]
set seen [dict create]
set upsized 0
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || ![regexp {^(INV|BUF)x} $master_name]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
            }
        }
        if {[regexp {^(INV|BUF)x1_(.*)$} $master_name -> kind flavor]} {
            set stronger [$db findMaster ${kind}x2_$flavor]
            if {$stronger eq "NULL"} {
                error "eco: no ${kind}x2_$flavor to replace $master_name"
            }
            $inst swapMaster $stronger
            incr upsized
        }
    }
}
puts "eco: [dict size $seen] buffers and inverters in the scan-enable tree, $upsized x1 drivers upsized"

global_connect

# Sort the cells that repair added, resized, moved or wired anew
set repaired [cell_snapshot]
set added {}
set resized {}
set swapped {}
set moved {}
set rewired {}
set touched_nets [dict create]
dict for {name entry} $repaired {
    lassign $entry master pins place
    if {![dict exists $original $name]} {
        lappend added $name
        foreach {pin net} $pins {
            dict set touched_nets $net 1
        }
        continue
    }
    lassign [dict get $original $name] old_master old_pins old_place
    # A cell of another threshold alone has the same pins, so its wires stay.
    if {$master ne $old_master && $place eq $old_place && $pins eq $old_pins
            && [regsub {_ASAP7_75t_S?[LR]$} $master {}] eq [regsub {_ASAP7_75t_S?[LR]$} $old_master {}]} {
        lappend swapped $name
        continue
    }
    if {$master ne $old_master || $place ne $old_place} {
        if {$master ne $old_master} {
            lappend resized $name
        } else {
            lappend moved $name
        }
        foreach {pin net} [concat $old_pins $pins] {
            dict set touched_nets $net 1
        }
    } elseif {$pins ne $old_pins} {
        # A cell that kept its master only needs the nets of the pins that moved to another net.
        lappend rewired $name
        set old_nets [dict create {*}$old_pins]
        foreach {pin net} $pins {
            if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
                dict set touched_nets $net 1
                if {[dict exists $old_nets $pin]} {
                    dict set touched_nets [dict get $old_nets $pin] 1
                }
            }
        }
    }
}
set removed 0
dict for {name entry} $original {
    if {![dict exists $repaired $name]} {
        incr removed
        foreach {pin net} [lindex $entry 1] {
            dict set touched_nets $net 1
        }
    }
}
set changed [concat $added $resized $moved $rewired]
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $swapped] of another threshold, [llength $moved] moved, [llength $rewired] wired anew, $removed removed"

# Legalize the changed cells alone
# Every other placed cell is locked for the legalizer and set free again after.
set locked {}
if {[llength $changed]} {
    set movable [dict create]
    foreach name $changed {
        dict set movable $name 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route the touched nets again
# Their wires go first, so that the router draws them anew from the new guides.
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
if {$rerouted} {
    detailed_route -output_drc $stage_output.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
} else {
    close [open $stage_output.drc.rpt w]
}
puts "eco: $rerouted nets routed again"

# Check antennas on the new wires
set antenna_count [check_antennas -report_file $stage_output.antenna.rpt]
puts "eco: $antenna_count antenna violations"

# Time the new wires, and raise thresholds as the last change to cells
if {$rerouted} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
source flow/recover_leakage.tcl
source flow/save.tcl

# Report the change
set after [scene_slacks]
set lines {}
lappend lines [format "cells added %d, resized %d, of another threshold %d, moved %d, wired anew %d, removed %d; nets routed again %d" \
    [llength $added] [llength $resized] [llength $swapped] [llength $moved] [llength $rewired] $removed $rerouted]
foreach {scene setup hold} $before {scene_after setup_after hold_after} $after {
    lappend lines [format "%s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $scene $setup $setup_after $hold $hold_after]
}
set handle [open $stage_output.eco.rpt w]
foreach line $lines {
    puts "eco: $line"
    puts $handle $line
}
close $handle
source flow/report.tcl
