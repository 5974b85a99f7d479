# Route of the touched nets of a metal change

source flow/settings.tcl
set_thread_count 4
set stage_output $::env(STAGE_OUTPUT)

# Read the kit's views and the edited layout
# This scratch session starts from the DEF, because the router can crash on held nets made special in
# a session read from the database. It is never saved, and only the touched nets' wiring leaves it.
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Read the touched nets
set handle [open $::env(METAL_NETS)]
set touched [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal route: no touched net $name in $::env(STAGE_INPUT)"
    }
    dict set touched $name 1
}
close $handle

# Hold every other net as special wiring with its own shapes
# The router redraws regular wires of neighbours and clock trunks to make way. dont_touch does not stop
# it and FIXED wires stall it, but it never changes the shapes of a special net.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    set rects {}
    set vias {}
    if {$wire ne "NULL"} {
        odb::dbWireShapeItr_begin $shape_iterator $wire
        while {[odb::dbWireShapeItr_next $shape_iterator $shape]} {
            if {![odb::dbShape_isVia $shape]} {
                set box [odb::dbShape_getBox $shape]
                lappend rects [list [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[odb::dbShape_getTechVia $shape] ne "NULL"} {
                lappend vias [concat [odb::dbShape_getTechVia $shape] [odb::dbShape_getViaXY $shape]]
            } else {
                lappend vias [concat [odb::dbShape_getVia $shape] [odb::dbShape_getViaXY $shape]]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    if {[llength $rects] || [llength $vias]} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        foreach rect $rects {
            odb::dbSBox_create $special_wire {*}$rect NONE
        }
        foreach via $vias {
            odb::dbSBox_create $special_wire {*}$via NONE
        }
    }
    incr held
    incr held_shapes [expr {[llength $rects] + [llength $vias]}]
}
puts "metal route: $held nets held with $held_shapes shapes, [dict size $touched] nets to route"

# Route the touched nets on guides of their own
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
global_route -critical_nets_percentage 0
detailed_route -output_drc $stage_output.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# Stop where a touched net with two pins or more has no wire
set unrouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal route: [llength $unrouted] touched nets have no wire: $unrouted"
}

# Stop on any violation that the router left
if {[file exists $stage_output.drc.rpt] && [file size $stage_output.drc.rpt] > 0} {
    error "metal route: the router left violations, see $stage_output.drc.rpt"
}

# Run the tools' own end-of-session checks, where the make include names a hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

write_def $stage_output.def
puts "metal route: saved $stage_output.def"
