# Spare cells and revision partners

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the rows and what already stands fixed in them
# Cells of the global placement still overlap and are left to legalization, so only fixed and firm
# cells (taps, the clock root) and placement blockages are in the way.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set blocked [dict create]
proc block_span {x0 y0 x1 y1} {
    global rows blocked
    foreach entry $rows {
        lassign $entry row row_x0 row_y0 row_x1 row_y1
        if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
            dict lappend blocked $row [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free span of a row nearest to a point
# Rows are tried outward from the point, and the span is snapped to the sites of its row.
proc free_span {x y width} {
    global rows blocked
    set best ""
    foreach entry $rows {
        lassign $entry row row_x0 row_y0 row_x1 row_y1 site
        set row_distance [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            continue
        }
        set spans {}
        if {[dict exists $blocked $row]} {
            set spans [lsort -integer -index 0 [dict get $blocked $row]]
        }
        set start $row_x0
        foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            set gap_end [expr {min($span_x0, $row_x1)}]
            set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
            if {$high >= $low} {
                set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
                set place [expr {min(max($want, $low), $high)}]
                set cost [expr {$row_distance + abs($place + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $place $row_y0]
                }
            }
            set start [expr {max($start, $span_x1)}]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost row place row_y
    block_span $place $row_y [expr {$place + $width}] [expr {$row_y + 1}]
    return [list $row $place $row_y]
}

# Place a list of cells side by side in a row, fixed
proc place_side_by_side {insts row x y} {
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# Find the functional flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$inst findITerm CLK] getNet] [$inst getName]]
    }
}
proc nearest_clock {x y} {
    global flops
    set best ""
    foreach flop $flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $net
        }
    }
    return $found
}

# List the grid points off the banks and their keep-outs
set halo [expr {round($bank_halo * $units)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend banks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lassign $spare_origin origin_x origin_y
lassign $spare_pitch pitch_x pitch_y
set points {}
for {set y [expr {round($origin_y * $units)}]} {$y < [$core yMax]} {incr y [expr {round($pitch_y * $units)}]} {
    for {set x [expr {round($origin_x * $units)}]} {$x < [$core xMax]} {incr x [expr {round($pitch_x * $units)}]} {
        set free 1
        foreach bank $banks {
            lassign $bank x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set free 0
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}

# Create each cluster at its grid point
# Every input takes the cluster's tie but the clock pins of the flop and the gate, which join the
# clock net of the nearest functional flop, so the tree gives them a leaf and no register stands
# unclocked. The flop and the gate stay free of dont_touch, which would stop the tree builder.
lassign $spare_tie tie_kind tie_master_name
set tie_master [$db findMaster $tie_master_name]
set cluster_width [$tie_master getWidth]
foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
}
set cluster 0
set spare_area 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_c%02d" $cluster]
    set span [free_span $x $y $cluster_width]
    if {$span eq ""} {
        error "spares: no free span for $prefix at [expr {double($x) / $units}] [expr {double($y) / $units}]"
    }
    set tie [odb::dbInst_create $block $tie_master ${prefix}_$tie_kind]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set clock [nearest_clock $x $y]
    set insts [list $tie]
    foreach {kind master_name} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock
            } else {
                $iterm connect $low
            }
        }
        if {![regexp {^(SDF|ICG)} $master_name]} {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    place_side_by_side $insts {*}$span
    set spare_area [expr {$spare_area + $cluster_width * [$tie_master getHeight]}]
    incr cluster
}
puts [format "spares: %d clusters of %d cells, %.1f um2" $cluster [expr {[llength $spare_mix] / 2 + 1}] \
    [expr {double($spare_area) / $units / $units}]]

# Tell whether a clock net runs every cycle, that is whether no clock gate drives it
# Buffers and inverters between are passed, so the test holds behind a tree too.
proc runs_every_cycle {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 1
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Give each unit that runs on the free-running clock a spare flop of its own at its registers
# A unit is the first level of a register's name, and the registers at the top level (the clock and
# reset logic) form one more. The flop, with a tie of its own for its inputs, stands fixed beside the
# unit's free-running register nearest the centre of them all, on that register's clock, so that a
# metal fix can add a register there which runs every cycle without moving a clock pin between
# leaves. A grid point can lie a cluster pitch from such a register before legalization moves it.
lassign $spare_unit_flop unit_kind unit_master_name
set unit_master [$db findMaster $unit_master_name]
if {$unit_master eq "NULL"} {
    error "spares: no master $unit_master_name"
}
set free_nets [dict create]
set unit_registers [dict create]
foreach flop $flops {
    lassign $flop flop_x flop_y net name
    if {![dict exists $free_nets $net]} {
        dict set free_nets $net [runs_every_cycle $net]
    }
    if {[dict get $free_nets $net]} {
        set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
        dict lappend unit_registers $unit $flop
    }
}
if {![dict size $unit_registers]} {
    error "spares: no register runs on a free-running clock"
}
dict for {unit registers} $unit_registers {
    set sum_x 0
    set sum_y 0
    foreach flop $registers {
        set sum_x [expr {$sum_x + [lindex $flop 0]}]
        set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set best ""
    foreach flop $registers {
        set distance [expr {abs([lindex $flop 0] - $centre_x) + abs([lindex $flop 1] - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $flop]
        }
    }
    lassign [lindex $best 1] flop_x flop_y net name
    set prefix spare_f_$unit
    set width [expr {[$tie_master getWidth] + [$unit_master getWidth]}]
    set span [free_span $flop_x $flop_y $width]
    if {$span eq ""} {
        error "spares: no free span for $prefix beside $name"
    }
    set tie [odb::dbInst_create $block $tie_master ${prefix}_$tie_kind]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set inst [odb::dbInst_create $block $unit_master ${prefix}_$unit_kind]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            $iterm connect $net
        } else {
            $iterm connect $low
        }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    place_side_by_side [list $tie $inst] {*}$span
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2 - $flop_y)}]
    puts [format "spares: unit %s, %d free-running registers, %s on %s beside %s, %.1f um away" $unit \
        [llength $registers] [$inst getName] [$net getName] $name [expr {double($distance) / $units}]]
}

# Fix each revision tie with its partner beside it
# The wired tie and its net are dont_touch, so that no repair splits or moves the constant. The
# partner of the opposite kind stays unwired, for a metal edit that swaps the two.
lassign $revision_masters high_master low_master
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != $revision_count} {
    error "spares: [llength $revision_ties] revision ties, expected $revision_count"
}
foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
    set name [$tie getName]
    set master [[$tie getMaster] getName]
    if {$master eq $high_master} {
        set partner_master $low_master
    } elseif {$master eq $low_master} {
        set partner_master $high_master
    } else {
        error "spares: $name is a $master, not a tie of the revision"
    }
    set net "NULL"
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "spares: $name drives nothing"
    }
    regexp {u_revision([0-9]+)} $name -> bit
    set partner [odb::dbInst_create $block [$db findMaster $partner_master] u_cfg.u_revision$bit.u_partner]
    set box [$tie getBBox]
    set width [expr {[[$tie getMaster] getWidth] + [[$partner getMaster] getWidth]}]
    set span [free_span [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width]
    if {$span eq ""} {
        error "spares: no free span for $name and its partner"
    }
    place_side_by_side [list $tie $partner] {*}$span
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spares: $name ($master) at [lmap value [$tie getLocation] {expr {double($value) / $units}}], partner [$partner getName] ($partner_master) beside it"
}

# Join the new cells to the supplies
global_connect
