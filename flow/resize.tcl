# Resize and legalize cep_top

source flow/load.tcl

# Buffer the inputs
# Each input but the clocks gets one buffer at its pin, so that no logic gate takes the
# outside wire; the constant test controls too, which buffer_ports would leave out. An input
# that only feeds flops takes the delay cell.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers {}
set delayed 0
unset_dont_use $port_delay_cell
foreach port [get_ports -filter "direction == input"] {
    set name [get_property $port name]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$name in $clock_ports || [llength [$net getITerms]] == 0} {
        continue
    }
    set cell $port_delay_cell
    foreach iterm [$net getITerms] {
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ni {D SI}} {
            set cell $port_buffer_cell
        }
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($units)}]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    lappend port_buffers $buffer
    if {$cell eq $port_delay_cell} {
        incr delayed
    }
}
set_dont_use $port_delay_cell
set_dont_touch $port_buffers
puts "resize: [llength $port_buffers] input buffers, $delayed of them delay cells before flops"
estimate_parasitics -placement

# Repair slew, load and fanout
# The scan enable is a constant in both modes, which repair leaves unbuffered, so its case analysis
# is lifted while repair builds its tree, and set again after.
foreach mode $mode_names {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode $mode_names value {0 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode [lindex $mode_names 0]

# Repair setup before the tree
repair_setup

# Legalize
detailed_placement
improve_placement
check_placement

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
