# Global placement of cep_top

source flow/load.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock root's cells: the select and every root gate
set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock_mux.* $name]} {
        lappend root_cells $inst
        continue
    }
    foreach pattern $root_gate_patterns {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern $name]} {
            lappend root_cells $inst
        }
    }
}
puts "place global: [llength $root_cells] cells at the clock root"

# Place the clock root beside the clk pin
# The select and the root gates stand in a row just inside the west edge, level with clk, so
# the gated trees of the nodes and units all start where the clock enters.
set pin_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]
set row_found ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && [$box yMax] > $pin_y} {
        if {$row_found eq "" || [$box xMin] < [[$row_found getBBox] xMin]} {
            set row_found $row
        }
    }
}
if {$row_found eq ""} {
    error "place global: no row beside the clk pin"
}
set site [expr {round($site_width * $units)}]
set x [expr {[[$row_found getBBox] xMin] + round($root_offset * $units / $site) * $site}]
set y [[$row_found getBBox] yMin]
foreach inst $root_cells {
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
}

# Place with timing
global_placement -timing_driven -density $place_density

# Add the spare cells and the revision partners
source flow/spares.tcl

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
