# Deliberate test bug: the stall flag's spare flop off its chain in the layout database

set layout $::env(FAULT_LAYOUT)
puts "stalled off chain: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]

# Find the flag's flop, its neighbours on the chain and its cluster's tie
foreach {role name} {flag spare_c36_sdf before u_cfg.enable_seen$_DFF_P_ after u_cfg.engine_busy$_DFF_P_ tie spare_c36_tie} {
    set inst($role) [$block findInst $name]
    if {$inst($role) eq "NULL"} {
        error "stalled off chain: no $name in $layout.odb"
    }
}
set flag_out [[$inst(flag) findITerm QN] getNet]
set after_in [$inst(after) findITerm SI]
if {[$after_in getNet] ne $flag_out} {
    error "stalled off chain: [$inst(after) getName] does not follow [$inst(flag) getName] in $layout.odb"
}

# Give engine_busy enable_seen's output again, and the flag's scan input the tie
# The spare ties and the change's nets are dont_touch, which forbids the rewiring, so it is lifted meanwhile.
set flag_in [$inst(flag) findITerm SI]
set before_out [[$inst(before) findITerm QN] getNet]
set low [[$inst(tie) findITerm L] getNet]
set nets [list $flag_out [$flag_in getNet] $before_out $low]
set kept [lmap net $nets {$net isDoNotTouch}]
foreach net $nets {
    $net setDoNotTouch 0
}
$after_in disconnect
$after_in connect $before_out
$flag_in disconnect
$flag_in connect $low
foreach net $nets keep $kept {
    $net setDoNotTouch $keep
}

# Replace the layout rather than write into it, so that a build copied as links keeps its original
write_db $layout.fault.odb
file rename -force $layout.fault.odb $layout.odb
puts "stalled off chain: [$inst(flag) getName] taken off its chain in $layout.odb"
