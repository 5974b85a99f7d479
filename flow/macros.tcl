# Bank placement of cep_top

source flow/load.tcl

# Find the banks
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {^u_node(\d+)\.u_bank(\d+)\.} [$inst getName] -> node bank]} {
        error "macros: bank [$inst getName] has no node and bank in its name"
    }
    lappend banks [list $node $bank $inst]
}
if {[llength $banks] != 12} {
    error "macros: found [llength $banks] banks, expected 12"
}
set master [[lindex $banks 0 2] getMaster]
set bank_width [expr {double([$master getWidth]) / $units}]
set bank_height [expr {double([$master getHeight]) / $units}]

# Place the node groups along the south edge
# Node 1 sits south-east under the input pins and node 3 south-west under the output pins, so data
# flows west. Group edges snap to the 0.432 um grid, which keeps the banks' M4 pins on track.
set group_width [expr {2 * $bank_width + $bank_channel}]
set group_left(3) $core_left
set group_left(1) [expr {floor(($core_right - $group_width - $core_left) / $track_grid) * $track_grid + $core_left}]
set group_left(2) [expr {round((($core_left + $core_right - $group_width) / 2 - $core_left) / $track_grid) * $track_grid + $core_left}]
set channel_step [expr {ceil(($bank_width + $bank_channel) / $track_grid) * $track_grid}]

# Place the banks in two columns a group
# Banks 0 and 1 form the mirrored west column with pins facing east, banks 2 and 3 the east column.
# A gap between the two banks of a column keeps the lower one's top pin apart from the upper one's supply pin.
foreach entry $banks {
    lassign $entry node bank inst
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2}]
    set x [expr {$group_left($node) + $column * $channel_step}]
    set y [expr {$core_bottom + $row * ($bank_height + $bank_gap)}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Check that the banks lie inside the core, on track and apart
set core_top [expr {double([$core yMax]) / $units}]
set boxes {}
foreach entry $banks {
    set inst [lindex $entry 2]
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $units}]
    set bottom [expr {double([$box yMin]) / $units}]
    set right [expr {double([$box xMax]) / $units}]
    set top [expr {double([$box yMax]) / $units}]
    if {$left < $core_left || $right > $core_right || $bottom < $core_bottom || $top > $core_top} {
        error "macros: [$inst getName] leaves the core"
    }
    if {[$box yMin] % round($track_grid * $units / 9) != 0 || [$box xMin] % round($site_width * $units) != 0} {
        error "macros: [$inst getName] is off the track and site grid"
    }
    foreach other $boxes {
        lassign $other name other_left other_bottom other_right other_top
        if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
            error "macros: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] $left $bottom $right $top]
}

source flow/save.tcl
