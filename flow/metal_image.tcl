# Picture of a metal change: its touched nets and used spares over the cells

# Read the views and the layout
source flow/read_picture.tcl

# Highlight each touched net but the cluster ties, and the used spares
# The GUI's selection groups hold eight colours, so nets share them in turn.
set handle [open $::env(METAL_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
set group 0
foreach net $nets {
    if {![string match spare_c*_low $net]} {
        select -type Net -name $net -highlight [expr {$group % 7}]
        incr group
    }
}
set handle [open $::env(METAL_SPARES)]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words]} {
        select -type Inst -name [lindex $words 0] -highlight 7
    }
}
close $handle

# Draw the area of the change without the other wires, the grid and the fill
save_image -width 1600 -area $::env(IMAGE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    $::env(LAYOUT_IMAGE)
puts "image: $::env(LAYOUT_IMAGE)"
exit
