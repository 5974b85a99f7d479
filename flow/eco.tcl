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

# Legalize and route again what changed since a snapshot, and count the changes
# Global routing must have been started incrementally before the changes.
proc route_changes {original} {
    set block [ord::get_db_block]

    # Sort the cells that repair added, resized, moved or wired anew
    set repaired [cell_snapshot]
    set added {}
    set resized {}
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
        detailed_route -output_drc $::stage_output.drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer -verbose 1
    }
    return [list [llength $added] [llength $resized] [llength $moved] [llength $rewired] $removed $rerouted]
}

# Time the routed wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [scene_slacks]
set setup_worst [tcl::mathfunc::min {*}[lmap {scene setup hold} $before {set setup}]]
puts [format "eco: worst setup %.1f ps against %s" $setup_worst $eco_setup_margin]

# Repair setup where a scene misses its margin
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
set original [cell_snapshot]
global_route -start_incremental
# Cells stay where they stand, so that the legalizer only moves what repair changed.
if {$setup_worst < $eco_setup_margin} {
    repair_setup $eco_setup_margin -skip_cell_moves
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

# Legalize and route the setup repair
set counts [route_changes $original]
puts [format "eco: setup repair %d cells added, %d resized, %d moved, %d wired anew, %d removed; %d nets routed again" {*}$counts]

# Raise thresholds on the extracted wires, before hold is mended
# This is the last change that spends setup slack. The delay cells that hold repair adds after it
# take no end below the setup margin.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/recover_leakage.tcl

# Time hold with OpenROAD's timer on the routed DEF, one mode at one corner a session
# The router's timer counts the port budgets from another reference register than the sign-off's,
# and gives no clock reconvergence credit on a path from a port with a reference pin, which read
# the event port 1.2 ps above the sign-off and the configuration port about 16 ps below it in 1.3.
# Each session writes the ends under the margin with their slack, and its worst hold.
proc time_hold {round} {
    set prefix $::stage_output.hold$round
    write_def $prefix.def
    set scenes {}
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            lappend scenes [list $mode $corner]
        }
    }
    set ends [dict create]
    set lines {}
    for {set first 0} {$first < [llength $scenes]} {incr first $::timer_sessions} {
        set running {}
        foreach scene [lrange $scenes $first [expr {$first + $::timer_sessions - 1}]] {
            lassign $scene mode corner
            set output $prefix.${mode}_$corner
            puts "eco: hold round $round, $mode at the $corner corner, log $output.log"
            lappend running $output [open |[list env STAGE_INPUT=$prefix.def STAGE_OUTPUT=$output STAGE_MODE=$mode \
                STAGE_CORNER=$corner SRAM_LIB=$::env(SRAM_LIB) openroad -exit -no_init flow/hold_ends.tcl >& $output.log] w]
        }
        foreach {output channel} $running {
            if {[catch {close $channel} message]} {
                error "eco: the hold timing of $output failed ($message), see $output.log"
            }
        }
        foreach {output channel} $running {
            set handle [open $output.rpt]
            lappend lines [string trim [read $handle]]
            close $handle
            set handle [open $output.ends]
            foreach line [split [string trim [read $handle]] "\n"] {
                if {$line eq ""} {
                    continue
                }
                if {[regexp {^(\S+) pin (\S+) (\S+) (-?[\d.]+)$} $line -> scene cell pin slack]} {
                    dict set ends [list $cell $pin] $scene $slack
                } elseif {[regexp {^(\S+) port (\S+) (-?[\d.]+)$} $line -> scene port slack]} {
                    error "eco: output $port misses the hold margin in $scene with $slack ps, which the ECO does not mend"
                } else {
                    error "eco: unread line in $output.ends: $line"
                }
            }
            close $handle
        }
    }
    file delete $prefix.def
    foreach line $lines {
        puts "eco: hold round $round, $line"
    }
    return [list $ends $lines]
}

# Time one pin in each scene with the router's timer, as {scene {setup hold}}
# A scene without a path to the pin gives an empty slack.
proc pin_slacks {pin} {
    set slacks [dict create]
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            set scene ${mode}_$corner
            set values {}
            foreach side {max min} {
                set paths [find_timing_paths -path_delay $side -to $pin -scenes $scene]
                lappend values [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
            }
            dict set slacks $scene $values
        }
    }
    return $slacks
}

# Put delay cells in front of one end until the router's timer reads each scene's shortfall made up
# The two timers agree on cell and wire delays, so the router sizes the cells, and the next round of
# OpenROAD's timer judges them. Each cell is tried and taken back, and the smallest that makes up the
# shortfall with the guard goes in, or the largest, with another in front of it, where none does.
# No cell may take setup at the end below the ECO's setup margin.
proc mend_hold_end {cell pin shortfalls} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    set box [$inst getBBox]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    set target [sta::db_to_sta_pin [$inst findITerm $pin]]
    set added {}
    while {[llength $added] < $::eco_hold_chain} {
        set start [pin_slacks $target]
        dict for {scene shortfall} $shortfalls {
            if {[lindex [dict get $start $scene] 1] eq ""} {
                error "eco: the router's timer finds no hold path to $cell/$pin in $scene"
            }
        }

        # Try each cell and keep its gains
        set fits {}
        foreach master $::eco_hold_cells {
            begin_trial
            insert_buffer -buffer_cell $master -load_pins $target -location $location -buffer_name hold_eco -net_name hold_eco_net
            set after [pin_slacks $target]
            end_trial -undo
            set enough 1
            set gains [dict create]
            dict for {scene shortfall} $shortfalls {
                set gain [expr {[lindex [dict get $after $scene] 1] - [lindex [dict get $start $scene] 1]}]
                dict set gains $scene $gain
                if {$gain < $shortfall + $::eco_hold_guard} {
                    set enough 0
                }
            }
            set setup_kept 1
            dict for {scene values} $after {
                set setup_start [lindex [dict get $start $scene] 0]
                set setup_after [lindex $values 0]
                if {$setup_after ne "" && $setup_after < min($setup_start, $::eco_setup_margin)} {
                    set setup_kept 0
                }
            }
            if {!$setup_kept} {
                break
            }
            lappend fits $master $enough $gains
            if {$enough} {
                break
            }
        }
        if {![llength $fits]} {
            puts "eco: no delay cell fits in front of $cell/$pin without taking setup below its margin"
            break
        }

        # Put in the last cell that kept setup
        lassign [lrange $fits end-2 end] master enough gains
        set buffer [insert_buffer -buffer_cell $master -load_pins $target -location $location \
            -buffer_name hold_eco -net_name hold_eco_net]
        set_dont_touch $buffer
        lappend added [list [get_full_name $buffer] $master]
        dict for {scene gain} $gains {
            dict set shortfalls $scene [expr {[dict get $shortfalls $scene] - $gain}]
        }
        if {$enough || [llength $fits] < 3 * [llength $::eco_hold_cells]} {
            break
        }
        set target [get_pins -of_objects $buffer -filter "direction == input"]
    }
    return [list $added $shortfalls]
}

# Mend hold where OpenROAD's timer reads an end under the margin, and time again
# The delay cells are barred from every other step, so the bar is lifted for this one.
set hold_cells {}
set hold_ends 0
set hold_counts {0 0 0 0 0 0}
for {set round 1} {1} {incr round} {
    lassign [time_hold $round] ends hold_lines
    if {$round == 1} {
        set hold_first $hold_lines
    }
    if {![dict size $ends]} {
        puts "eco: hold round $round, no end under $eco_hold_margin ps"
        break
    }
    if {$round == $eco_hold_rounds} {
        puts "eco: hold round $round, [dict size $ends] ends under $eco_hold_margin ps left after $round rounds"
        break
    }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set original [cell_snapshot]
    global_route -start_incremental
    unset_dont_use $delay_cells
    foreach key [lsort [dict keys $ends]] {
        lassign $key cell pin
        set shortfalls [dict create]
        dict for {scene slack} [dict get $ends $key] {
            dict set shortfalls $scene [expr {$eco_hold_margin - $slack}]
        }
        lassign [mend_hold_end $cell $pin $shortfalls] added left
        set cells [join [lmap entry $added {lindex $entry 1}] " and "]
        puts "eco: hold round $round, $cell/$pin short by [join [lmap {scene value} $shortfalls {format "%.2f ps in %s" $value $scene}] ", "],\
            [expr {$cells eq "" ? "no cell" : $cells}], [join [lmap {scene value} $left {format "%.2f ps left in %s" $value $scene}] ", "] by the router's timer"
        set hold_cells [concat $hold_cells $added]
        incr hold_ends
    }
    set_dont_use $delay_cells
    global_connect
    set round_counts [route_changes $original]
    set hold_counts [lmap total $hold_counts count $round_counts {expr {$total + $count}}]
    puts [format "eco: hold round $round, %d cells added, %d resized, %d moved, %d wired anew, %d removed; %d nets routed again" {*}$round_counts]
}
if {![file exists $stage_output.drc.rpt]} {
    close [open $stage_output.drc.rpt w]
}

# Check antennas on the new wires
set antenna_count [check_antennas -report_file $stage_output.antenna.rpt]
puts "eco: $antenna_count antenna violations"

source flow/save.tcl

# Time the new wires and report the change
# Hold is given as OpenROAD's timer read it after setup repair and on the saved layout.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set after [scene_slacks]
set lines {}
lappend lines [format "setup repair: cells added %d, resized %d, moved %d, wired anew %d, removed %d; nets routed again %d" {*}$counts]
lappend lines [format "hold repair: %d delay cells at %d ends in %d rounds; cells added %d, resized %d, moved %d, wired anew %d, removed %d; nets routed again %d" \
    [llength $hold_cells] $hold_ends $round {*}$hold_counts]
foreach {scene setup hold} $before {scene_after setup_after hold_after} $after {
    lappend lines [format "%s setup %.1f -> %.1f ps by the router's timer" $scene $setup $setup_after]
}
foreach first $hold_first last $hold_lines {
    lappend lines "after setup repair: $first"
    lappend lines "saved: $last"
}
set handle [open $stage_output.eco.rpt w]
foreach line $lines {
    puts "eco: $line"
    puts $handle $line
}
close $handle
source flow/report.tcl
