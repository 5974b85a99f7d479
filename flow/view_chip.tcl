# Chip-level constraints of cep_top

source flow/settings.tcl
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)

# Read the clock arrivals of the slow and fast timing-model sessions
# Each corner is measured in a session of its own, because a session that links both drops the
# non-unate arc that only the fast RVT view of XOR2 and XNOR2 holds.
set values {}
foreach corner {slow fast} {
    set file ${stage_output}_$corner.arrivals
    if {![file isfile $file]} {
        error "chip constraints: $file is missing"
    }
    set handle [open $file]
    set arrivals [dict create {*}[read $handle]]
    close $handle
    foreach clock {clk cfg_clk} {
        if {![dict exists $arrivals $clock] || ![string is double -strict [dict get $arrivals $clock]]} {
            error "chip constraints: no arrival of $clock in $file"
        }
        set arrival [dict get $arrivals $clock]
        puts "chip constraints: $clock reaches the registers $arrival ps after the pin at the $corner corner"
        lappend values @[string toupper $clock]_[string toupper $corner]@ $arrival
    }
}

# Fill the template
set template constraints/${grade_name}_chip.sdc.in
set handle [open $template]
set text [read $handle]
close $handle
set note "# Written by flow/view_chip.tcl from $template on [file rootname $stage_input].\n"
append note "# Edit the template and run make views again rather than editing this file."
lappend values @NOTE@ $note
foreach {key value} $values {
    set count [regsub -all $key $text [string map {& \\& \\ \\\\} $value] text]
    if {$count != 1} {
        error "chip constraints: $key stands $count times in $template, once expected"
    }
}
if {[regexp {@[A-Z_]+@} $text left]} {
    error "chip constraints: $left in $template has no value"
}
set chip_sdc $stage_output.chip.sdc
set handle [open $chip_sdc w]
puts -nonewline $handle $text
close $handle
puts "chip constraints: wrote $chip_sdc"
