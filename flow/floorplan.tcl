# Floorplan of cep_top

source flow/load.tcl

# Check the frozen outline against the grids
# The margin must close the core on the die, and the core must hold whole rows, sites and 0.432 um steps.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {size die} [list $core_width $die_width $core_height $die_height] {
    if {abs($size + 2 * $core_margin - $die) > 1.0 / $units} {
        error "floorplan: core $size um with a margin of $core_margin um does not fill the die of $die um"
    }
}
foreach {size step name} [list $core_width $site_width site $core_width $track_grid "track step" $core_height $row_height row] {
    set count [expr {$size / $step}]
    if {abs($count - round($count)) > 1e-6} {
        error "floorplan: $size um is no whole number of ${name}s of $step um"
    }
}

# Make the die, the rows and the tracks
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the starting utilization of cells and banks
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
    $die_width $die_height $core_width $core_height $core_area]
puts [format "floorplan: cells and banks %.1f um2, starting utilization %.1f%%, planned %.0f%%" \
    $cell_area [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $start_utilization}]]

source flow/save.tcl
