# Clock-gated flops, SLVT cells and utilization

source flow/settings.tcl
set_thread_count 4
set layout $::env(CHECK_LAYOUT)
set gated_min $::env(CHECK_GATED_MIN_PCT)
set slvt_max $::env(CHECK_SLVT_MAX_PCT)
puts "shares: reading $layout.odb"
read_db $layout.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Find whether a clock net comes from a clock gate through buffers and inverters alone
set gated_nets [dict create]
proc gated_net {net} {
    global gated_nets
    if {[dict exists $gated_nets $net]} {
        return [dict get $gated_nets $net]
    }
    set gated 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set gated [gated_net [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    dict set gated_nets $net $gated
    return $gated
}

# Sort the instances
set flops 0
set gated_flops 0
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name -> kind]} {
        dict incr skipped $kind
        if {$kind eq "TAPCELL"} {
            set cell_area [expr {$cell_area + $area}]
        }
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [gated_net $clock]} {
            incr gated_flops
        }
    }
}
if {$flops == 0 || $cells == 0} {
    puts "shares: FAIL, no flops or cells in $layout"
    exit 1
}
set skipped_text [join [lmap {kind count} $skipped {format "%d %s" $count $kind}] ", "]
if {$skipped_text eq ""} {
    set skipped_text "none"
}
puts "shares: $cells standard cells, $flops flops, taps, fill and decap left out ($skipped_text)"

# Judge the shares
set failed 0
set gated_pct [expr {100.0 * $gated_flops / $flops}]
set verdict [expr {$gated_pct >= $gated_min ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failed
}
puts [format "gated flops: %.1f%% (%d of %d flops behind a clock gate), target at least %s%%, %s" \
    $gated_pct $gated_flops $flops $gated_min $verdict]

set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set verdict [expr {$slvt_pct <= $slvt_max ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failed
}
puts [format "SLVT cells: %.1f%% (%d of %d standard cells), target at most %s%%, %s" \
    $slvt_pct $slvt_cells $cells $slvt_max $verdict]

# Report utilization as the sign-off counts it, cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "utilization: %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {$failed} {
    puts "shares: FAIL, $failed of the two targets missed on $layout"
    exit 1
}
puts "shares: PASS on $layout"
