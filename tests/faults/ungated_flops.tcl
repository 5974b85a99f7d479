# Deliberate test bug: a fifth of the flops off their clock gates

set layout $::env(FAULT_LAYOUT)
puts "ungated flops: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]

# Clock every fifth flop from the clock mux's output, ahead of every gate
set select [$block findInst u_clock_mux.u_select]
if {$select eq "NULL"} {
    error "ungated flops: no clock select u_clock_mux.u_select in $layout"
}
set root [[$select findITerm Y] getNet]
set count 0
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[incr count] % 5} {
        continue
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $root
    incr moved
}

# Replace the layout rather than write into it, so that a build copied as links keeps its original
write_db $layout.fault.odb
file rename -force $layout.fault.odb $layout.odb
puts "ungated flops: $moved of $count flops clocked from [$root getName], written over $layout.odb"
