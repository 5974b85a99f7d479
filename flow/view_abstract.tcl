# LEF abstract of cep_top

set clock_tree_built 1
source flow/load.tcl
set_thread_count 4

# Block each used layer over the whole die
# Signals use M2 to M7 and the grid M1 to M9 everywhere, so a full-die blockage on each layer
# matches the layout, and it keeps the file small.
set abstract_file $stage_output.lef
write_abstract_lef -bloat_occupied_layers $abstract_file
puts "abstract: wrote $abstract_file"

# Read the abstract back beside the layout
read_lef -library $abstract_file
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "abstract: $abstract_file holds no macro $design_top"
}

# Compare each pin's direction, layers and shapes with the layout's
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set faults {}
set layer_counts {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set layout_shapes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach layer [lsort -unique [lmap shape $layout_shapes {lindex $shape 0}]] {
        dict incr layer_counts $layer
    }
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
        lappend faults "$name is missing"
        continue
    }
    if {[$pin getIoType] ne [$term getIoType]} {
        lappend faults "$name is [$pin getIoType] in the abstract and [$term getIoType] in the layout"
    }
    set abstract_shapes {}
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
        lappend faults "$name has other shapes in the abstract"
    }
}
set layout_count [llength [$block getBTerms]]
set abstract_count [llength [$master getMTerms]]
if {$abstract_count != $layout_count} {
    lappend faults "$abstract_count pins in the abstract against $layout_count in the layout"
}

# Check that the blockages cover the die on every layer from the rails to the bumps
set die [$block getDieArea]
set covered {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} {
        lappend faults "no blockage over the die on $layer"
    }
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "the abstract is [expr {double([$master getWidth]) / $units}] x [expr {double([$master getHeight]) / $units}] um, not the die's size"
}

puts "abstract: $abstract_count pins against $layout_count in the layout, layout pins by layer: $layer_counts"
puts "abstract: blockages over the die on [join [lsort -unique $covered] {, }]"
if {[llength $faults]} {
    puts "abstract: FAIL, [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
        puts "abstract: $fault"
    }
    error "abstract: $abstract_file differs from the layout"
}
puts "abstract: PASS, every pin of the layout stands in the abstract with its direction and shapes"
