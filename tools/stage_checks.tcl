# End-of-stage checks of laypnr

# Under --no-guess a run ends with laypnr's own checks. Each stage names those that its work must
# pass; setup, hold and limits are left to the stage reports, so a missed clock still reaches a layout.
# Cells of a global placement stand off the rows, so the grid is judged once they are legal.
# A metal change routes in a scratch session whose held nets are special wiring, so its own checks of
# the wires stand in the sessions' scripts, and laypnr judges the saved database.
set stage_checks {
    floorplan {}
    macros {}
    pins {}
    taps {}
    power_grid {power_grid}
    scan_swap {power_grid timed}
    place_global {timed}
    scan_stitch {timed}
    resize {placement power_grid timed}
    clock_tree {placement power_grid clocked timed}
    repair_timing {placement power_grid clocked timed}
    route_global {placement power_grid clocked timed}
    route_detailed {placement power_grid clocked timed routed antennas}
    eco {placement power_grid clocked timed routed antennas}
    fill {placement power_grid routed antennas}
    final {placement power_grid clocked timed routed antennas}
    metal_edit {}
    metal_route {}
    metal_save {placement power_grid routed antennas}
}
regsub {^[0-9]+_[0-9]+_} [file tail $stage_output] {} stage_name
if {![dict exists $stage_checks $stage_name]} {
    error "stage checks: no checks named for stage $stage_name"
}
check_run [dict get $stage_checks $stage_name]
