# Leakage recovery of the post-route ECO

# Give spare setup slack to power
# Repair's own recovery sizes cells down and swaps thresholds, but it ends once the worst end
# reaches the margin, so most cells with slack keep their threshold.
set recovery_floor [expr {min($eco_setup_margin, [worst_slack -max -scene func_slow])}]
puts [format "recover: setup floor %.1f ps" $recovery_floor]
repair_timing -recover_power 100 -setup_margin $eco_setup_margin

# Find the data cells whose threshold can rise
# Clock gates and the drivers of clock nets stay, since a slower clock cell moves the tree's arrivals.
set db [ord::get_db]
set vt_steps [dict create SL L L R]
set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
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
set original_masters [dict create]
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
        if {![dict exists $original_masters $name]} {
            dict set original_masters $name $kept
        }
        set kept $master
        incr steps
    }
}
puts "recover: [llength $candidates] data cells on SLVT or LVT, $steps threshold steps taken, $refused refused"

# Take back the steps on paths that ended under the floor
# Steps on one path add up, which the check at each cell alone does not see.
set restored 0
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes func_slow -slack_max $recovery_floor -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set round_restored 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property [get_property $point pin] instance]]
            if {[dict exists $original_masters $name]} {
                [$block findInst $name] swapMaster [dict get $original_masters $name]
                dict unset original_masters $name
                incr round_restored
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
puts [format "recover: %d cells keep a higher threshold, %d restored, worst setup %.1f ps" \
    [dict size $original_masters] $restored $worst_after]
if {$worst_after < $recovery_floor - 0.05} {
    error [format "recover: worst setup %.1f ps is under the floor of %.1f ps" $worst_after $recovery_floor]
}
