# Leakage recovery of the post-route ECO, on the extracted wires

# Keep every end at the margin, or at the worst slack that the layout already has
# Threshold steps keep each cell's pins, so they need no new wires and are timed on the final ones.
set recovery_floor [expr {min($eco_setup_margin, [worst_slack -max -scene func_slow])}]
puts [format "recover: setup floor %.1f ps" $recovery_floor]
set original_masters [dict create]
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [$inst getMaster]
}

# Find the data cells whose threshold can rise
# Every cell on a clock net stays, flops and clock gates among them. A slower clock cell moves the
# tree's arrivals, and a flop of another threshold loads its clock leaf differently. With flops taken
# in, an end fell 3 ps under the floor with no changed cell on its path or on the nets of its cells.
set db [ord::get_db]
set vt_steps [dict create SL L L R]
set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}

proc output_slack {outputs} {
    set slack 1e9
    foreach output $outputs {
        set value [get_property [get_pins $output] slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set candidates {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavor] || [dict exists $clock_cells [$inst getName]]} {
        continue
    }
    if {[regexp {^(TAP|FILL|DECAP|TIE)} $master_name] || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $outputs]} {
        lappend candidates [list [$inst getName] $base $flavor [output_slack $outputs] $outputs]
    }
}

# Raise thresholds one step at a time, cells with the most slack first
# Each step is kept only if the paths through the cell still meet the floor.
set steps 0
set refused 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate name base flavor slack outputs
    if {$slack < $recovery_floor} {
        break
    }
    set inst [$block findInst $name]
    set kept [$inst getMaster]
    while {[dict exists $vt_steps $flavor]} {
        set flavor [dict get $vt_steps $flavor]
        set master [$db findMaster ${base}_ASAP7_75t_$flavor]
        if {$master eq "NULL"} {
            break
        }
        $inst swapMaster $master
        if {[output_slack $outputs] < $recovery_floor} {
            $inst swapMaster $kept
            incr refused
            break
        }
        set kept $master
        incr steps
    }
}
puts "recover: [llength $candidates] data cells on SLVT or LVT, $steps threshold steps taken, $refused refused"

# Take back the changes on paths that ended under the floor
# Steps on one path add up, and a cell of another threshold loads its driver and drives its loads a
# little differently, which the check at each cell alone does not see. So every changed cell on such
# a path, or on any net of the path's cells, side inputs included, gets its master back.
proc changed_cells {} {
    set changed [dict create]
    dict for {name master} $::original_masters {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getMaster] ne $master} {
            dict set changed $name 1
        }
    }
    return $changed
}
set restored 0
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes func_slow -slack_max $recovery_floor -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set changed [changed_cells]
    set round_restored 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} {
                continue
            }
            set cell [get_property $point_pin instance]
            set names [list [get_full_name $cell]]
            foreach pin [get_pins -of_objects $cell] {
                set net [get_property $pin net]
                if {$net eq ""} {
                    continue
                }
                foreach other [get_pins -of_objects $net] {
                    lappend names [get_full_name [get_property $other instance]]
                }
            }
            foreach name $names {
                if {[dict exists $changed $name]} {
                    [$block findInst $name] swapMaster [dict get $original_masters $name]
                    dict unset changed $name
                    incr round_restored
                }
            }
        }
    }
    puts "recover: round $round, [llength $paths] ends under the floor, $round_restored cells restored"
    incr restored $round_restored
    if {!$round_restored} {
        break
    }
}
set worst_after [worst_slack -max -scene func_slow]
puts [format "recover: %d cells changed, %d restored, worst setup %.1f ps" \
    [dict size [changed_cells]] $restored $worst_after]
if {$worst_after < $recovery_floor - 0.05} {
    error [format "recover: worst setup %.1f ps is under the floor of %.1f ps" $worst_after $recovery_floor]
}
