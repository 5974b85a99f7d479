# Deliberate test bug: a third of the cells in SLVT

set layout $::env(FAULT_LAYOUT)
puts "slvt cells: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every third LVT or RVT cell for its SLVT twin, which has the same footprint
# The port buffers are marked dont_touch, which forbids the swap, so they are passed over.
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
        continue
    }
    if {[incr count] % 3} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
if {!$swapped} {
    error "slvt cells: no cell swapped in $layout"
}

# Replace the layout rather than write into it, so that a build copied as links keeps its original
write_db $layout.fault.odb
file rename -force $layout.fault.odb $layout.odb
puts "slvt cells: $swapped cells swapped to SLVT, written over $layout.odb"
