# Chip-level constraints of cep_top

set clock_tree_built 1
source flow/load.tcl
source flow/view_sdc.tcl
set_thread_count 4

# Copy the functional constraints without the port drivers
# The timing models were written so, and the arrivals must count from a sharp edge at the clk pin as theirs do.
set arrival_sdc ${stage_output}_chip_func.sdc
copy_without_drivers $arrival_sdc "chip constraints"

# Time the copy at both corners
set_mode chip
foreach corner $corner_names {
    define_scene chip_$corner -mode chip -liberty $libraries($corner)
}
read_sdc -mode chip $arrival_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Measure the mean arrival of each clock at the registers
set values {}
foreach clock {clk cfg_clk} {
    foreach corner {slow fast} {
        set arrival [mean_clock_arrival $clock chip_$corner]
        if {![string is double -strict $arrival] || $arrival <= 0} {
            error "chip constraints: no arrival of $clock at the $corner corner ($arrival)"
        }
        set arrival [format %.1f $arrival]
        puts "chip constraints: $clock reaches the registers $arrival ps after the pin at the $corner corner"
        lappend values @[string toupper $clock]_[string toupper $corner]@ $arrival
    }
}

# Fill the template
set template constraints/${design_top}_chip.sdc.in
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
file delete $arrival_sdc
puts "chip constraints: wrote $chip_sdc"
