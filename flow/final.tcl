# Final views of cep_top

set clock_tree_built 1
source flow/load.tcl

# Stop where an input other than a clock meets logic with no buffer or delay cell at its pin
set unbuffered {}
foreach term [[ord::get_db_block] getBTerms] {
    set loads [[$term getNet] getITerms]
    if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports || [llength $loads] == 0} {
        continue
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend unbuffered [$term getName]
    }
}
if {[llength $unbuffered]} {
    error "final: [llength $unbuffered] inputs without a buffer at the pin: [lrange $unbuffered 0 9]"
}

# Save before extraction, which drops the router's patches
source flow/save.tcl

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/report.tcl
report_clock_skew > $stage_output.skew.rpt
