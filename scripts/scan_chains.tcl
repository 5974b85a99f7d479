# Scan chain trace

source flow/settings.tcl
set_thread_count 4
set layout $::env(CHECK_LAYOUT)
set chain_file $::env(CHECK_CHAINS)
puts "scan chains: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]

# Take the spare flops that a metal change uses as scan flops
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
    set used_spares $::env(CHECK_USED_SPARES)
}
set used_flops [dict create]
set faults 0
foreach name $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "scan chains: used spare $name is not in $layout.odb"
        incr faults
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        dict set used_flops $name 1
    }
}

# Find the scan inputs and ports that a net reaches through buffers and inverters
# A flop output also feeds logic, so every branch of its buffer tree is searched.
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set spare [expr {[string match spare_* [$inst getName]] && ![dict exists $::used_flops [$inst getName]]}]
        if {[string match SDF* $master] && $pin eq "SI" && $spare} {
            lappend found [list spare $inst $parity]
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(CK)?INV} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$parity ^ 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    return $found
}

# Count the scan flops, spares aside
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $used_flops [$inst getName]]} {
        incr spare_count
    } else {
        incr flop_count
    }
}
puts "scan chains: $flop_count scan flops, $spare_count spare flops left out"
if {[llength $used_spares]} {
    set listed [expr {[dict size $used_flops] ? [join [dict keys $used_flops]] : "none"}]
    puts "scan chains: used spare flops among the scan flops: $listed"
}

# Walk each chain from its scan input to its scan output
set handle [open $chain_file w]
puts $handle "chain\tflops\tinversions\tfirst\tlast"
set chained 0
set placed_used [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "scan chains: chain $chain has no scan input"
        incr faults
        continue
    }
    set net [$input getNet]
    set parity 0
    set length 0
    set inverters 0
    set first ""
    set last ""
    set visited [dict create]
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            puts "scan chains: chain $chain branches or stops after $length flops ([llength $loads] scan loads)"
            incr faults
            break
        }
        lassign [lindex $loads 0] kind target step_parity
        set inverters [expr {$inverters + $step_parity}]
        if {$kind eq "spare"} {
            puts "scan chains: chain $chain runs through spare flop [$target getName] after $length flops"
            incr faults
            break
        }
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                puts "scan chains: chain $chain ends at $target"
                incr faults
            }
            break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
            puts "scan chains: chain $chain loops at $name"
            incr faults
            break
        }
        dict set visited $name 1
        if {$first eq ""} {
            set first $name
        }
        set last $name
        incr length
        if {[dict exists $used_flops $name]} {
            puts "scan chains: chain $chain takes used spare flop $name as flop $length"
            dict set placed_used $name $chain
        }
        set net [[$target findITerm QN] getNet]
    }

    # The scan flop shifts SI into QN, so each flop inverts once
    set inversions [expr {$length + $inverters}]
    puts $handle "$chain\t$length\t$inversions\t$first\t$last"
    puts [format "scan chains: chain %d holds %d flops, %d inversions (%d inverters)" $chain $length $inversions $inverters]
    incr chained $length
}
close $handle

# Require every scan flop on a chain, a used spare flop as well
foreach name [dict keys $used_flops] {
    if {![dict exists $placed_used $name]} {
        puts "scan chains: used spare flop $name is on no chain"
        incr faults
    }
}
if {$chained != $flop_count} {
    puts "scan chains: [expr {$flop_count - $chained}] of $flop_count scan flops are on no chain"
    incr faults
}
if {$faults} {
    puts "scan chains: FAIL, $faults faults in the chains of $layout"
    exit 1
}
puts "scan chains: $chained flops in $scan_chain_count chains, written to $chain_file"
