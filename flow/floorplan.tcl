# Floorplan of cep_top

source flow/load.tcl

# Add the synthesized area
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set synthesized_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Derive the core outline
# Cells and banks fill 53% of the core, and the north edge is 1.4 times the west edge. The height
# rounds up to whole rows and the width to whole 0.432 um steps, which hold both sites and M5 tracks.
set core_area [expr {$synthesized_area / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $core_aspect / $track_grid) * $track_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells and banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $synthesized_area $core_width $core_height $die_width $die_height]

# Make the die, the rows and the tracks
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/save.tcl
