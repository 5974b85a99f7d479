# Functional constraints without port drivers

# Copy the functional constraints to a file without their set_driving_cell lines
# A timing model would count a driving cell into every arc, the clock port's included, so the views
# are timed from such a copy, and the parent's own drivers take its place.
proc copy_without_drivers {target context} {
    set input [open constraints/${::grade_name}_func.sdc]
    set output [open $target w]
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$dropped} {
        error "$context: no set_driving_cell line in the functional constraints"
    }
    return $dropped
}
