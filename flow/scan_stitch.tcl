# Scan chain stitching of cep_top

source flow/load.tcl

set block [ord::get_db_block]

# Find the scan flops and where they stand
# A flop whose data comes from a port through buffers or inverters alone is a first stage at the pins.
# Spare flops stay off the chains.
set flops {}
set pin_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            dict set pin_stages [$inst getName] 1
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan stitch: only $flop_count scan flops"
}

# Order each chain by location
# The flops split by height into one band a chain. A chain runs east along the lower half of its
# band and back west along the upper half, so it starts and ends near the west pins.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    set order [lmap entry [concat $outward $inward] { lindex $entry 0 }]

    # End no chain on a first stage at the pins
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $pin_stages [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end != [llength $order] - 1} {
        set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }
    lappend chains $order
}

# Wire each chain from its scan input to its scan output
# The scan outputs are tied low in the RTL through a tie cell and port buffers. Once the last flop
# drives a scan output, the repeaters and tie cell left without a load go, and their nets with them.
proc remove_dead_drivers {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            break
        }
        set driver [[lindex $iterms 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|TIE)} $master]} {
            break
        }
        set upstream "NULL"
        if {[regexp {^(BUF|INV)} $master]} {
            set upstream [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

set report [open $stage_output.chains w]
puts $report "chain\tflops\tfirst\tlast"
set chain 0
set removed 0
foreach order $chains {
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    if {$input_term eq "NULL" || $output_term eq "NULL"} {
        error "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set source [$input_term getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $source
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set tied [$output_term getNet]
    if {$tied ne "NULL"} {
        $output_term disconnect
        incr removed [remove_dead_drivers $tied]
    }
    $output_term connect $source
    puts $report "$chain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts "scan stitch: chain $chain holds [llength $order] flops"
    incr chain
}
close $report
puts "scan stitch: $flop_count flops in $scan_chain_count chains, [dict size $pin_stages] first stages at the pins kept off chain ends, $removed tie cells and port buffers removed"

# Place what moved
global_placement -incremental -timing_driven -density $place_density

check_constraints
estimate_parasitics -placement
source flow/report.tcl
source flow/save.tcl
