# Test logic of cep_top

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find or make the net of an input port
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$term getNet]
}

# Build the clock root select
# Synthesis reads clk straight through the select, so its loads move behind an AO22 here:
# clk_out = test_mode ? test_clk : clk, as cep_clock_mux computes it.
set core_clock [port_net clk]
set select_net [port_net test_mode]
set test_clock [port_net test_clk]
if {[llength [$select_net getITerms]] || [llength [$test_clock getITerms]]} {
    error "scan swap: test_clk or test_mode already has loads, so the clock select is built"
}
set select_low [odb::dbNet_create $block u_clock_mux.select_n]
set clock_out [odb::dbNet_create $block u_clock_mux.clk_out]
foreach iterm [$core_clock getITerms] {
    $iterm disconnect
    $iterm connect $clock_out
}
set inverter [odb::dbInst_create $block [$db findMaster $clock_select_inverter] u_clock_mux.u_select_n]
[$inverter findITerm A] connect $select_net
[$inverter findITerm Y] connect $select_low
set select [odb::dbInst_create $block [$db findMaster $clock_select_cell] u_clock_mux.u_select]
[$select findITerm A1] connect $core_clock
[$select findITerm A2] connect $select_low
[$select findITerm B1] connect $test_clock
[$select findITerm B2] connect $select_net
[$select findITerm Y] connect $clock_out
puts "scan swap: clock select built, [llength [$clock_out getITerms]] pins behind it"

# Swap each flop for the scan flop of its size and flavor
# The scan flop has two pins more, so it takes the flop's name and nets in place of a master swap.
# It shifts SI into QN while SE is high, so chains invert. SI loops back to the flop's own QN until
# the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
    incr swapped
}

# Open every clock gate in shift
# Synthesis ties the test pin of the gates it infers low. Tie cells left without a load go.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan swap: [$inst getName]/SE is driven by neither scan_en nor a tie cell"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    lappend ties $driver
    incr opened
}
set removed 0
foreach tie [lsort -unique $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {!$loads} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $tie
        incr removed
    }
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        error "scan swap: [$inst getName] is a $name without a scan twin"
    }
}
puts "scan swap: $swapped flops swapped, $opened clock gates opened in shift, $removed tie cells removed"

# Join the new cells to the supplies
global_connect

check_constraints

source flow/save.tcl
