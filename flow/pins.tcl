# Pin placement of cep_top

source flow/load.tcl

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# List ports of a bus, least bit first
proc bus_ports {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# Order the north edge, west to east
# The match output comes first, then the event input, each least bit first with its handshake behind it.
set north_ports [concat \
    [bus_ports m_axis_match_tdata 128] m_axis_match_tvalid m_axis_match_tready \
    [bus_ports s_axis_evt_tdata 256] s_axis_evt_tvalid s_axis_evt_tready]

# Spread the north pins over the edge
set north_span [expr {$die_width - 2 * $pin_corner_gap}]
set pitch [expr {min($north_pin_pitch, $north_span / ([llength $north_ports] - 1))}]
set x [expr {($die_width - $pitch * ([llength $north_ports] - 1)) / 2}]
set index 0
foreach port $north_ports {
    set layer [lindex $north_pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
}
puts [format "pins: %d on the north edge at %.3f um" [llength $north_ports] $pitch]

# Order the west edge, north to south
# Each entry is a port and its width, 0 for a single bit.
set west_ports {
    s_axil_awaddr 12 s_axil_awvalid 0 s_axil_awready 0
    s_axil_wdata 32 s_axil_wstrb 4 s_axil_wvalid 0 s_axil_wready 0
    s_axil_bresp 2 s_axil_bvalid 0 s_axil_bready 0
    s_axil_araddr 12 s_axil_arvalid 0 s_axil_arready 0
    s_axil_rdata 32 s_axil_rresp 2 s_axil_rvalid 0 s_axil_rready 0
    s_axil_aresetn 0 cfg_phase 0 rst_n 0 clk 0 test_clk 0 test_mode 0 scan_en 0
    scan_in 8 scan_out 8
}
set west_list {}
foreach {name width} $west_ports {
    if {$width} {
        set west_list [concat $west_list [bus_ports $name $width]]
    } else {
        lappend west_list $name
    }
}

# Spread the west pins above the bank groups
set bank_top 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_top [expr {max($bank_top, double([[$inst getBBox] yMax]) / $units)}]
    }
}
set west_low [expr {$bank_top + $bank_halo + $pin_corner_gap}]
set west_high [expr {$die_height - $pin_corner_gap}]
set pitch [expr {min($west_pin_pitch, ($west_high - $west_low) / ([llength $west_list] - 1))}]
set y [expr {($west_low + $west_high + $pitch * ([llength $west_list] - 1)) / 2}]
set index 0
foreach port $west_list {
    set layer [lindex $west_pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr index
}
puts [format "pins: %d on the west edge at %.3f um" [llength $west_list] $pitch]

# Check that every port has a place
set unplaced 0
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$term getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports unplaced"
}

source flow/save.tcl
