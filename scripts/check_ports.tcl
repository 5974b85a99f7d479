# Port timing of the cep_top models at a chip top

source flow/settings.tcl
set_thread_count 4

proc fail {message} {
    puts "ports: FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {CHECK_PORTS_SLOW CHECK_PORTS_FAST CHECK_PORTS_SDC CHECK_PORTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set models [dict create slow $::env(CHECK_PORTS_SLOW) fast $::env(CHECK_PORTS_FAST)]
set chip_sdc $::env(CHECK_PORTS_SDC)
set out $::env(CHECK_PORTS_OUT)
file mkdir $out
foreach file [list {*}[dict values $models] $chip_sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# Ports that the models leave without arcs in mode func
# The test controls are held at 0, and the interface ignores the low address bits and WSTRB.
set held {clk test_clk test_mode scan_en s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]
    s_axil_wstrb[0] s_axil_wstrb[1] s_axil_wstrb[2] s_axil_wstrb[3]}

# Read the ports of the slow model
puts "ports: reading [dict get $models slow]"
set handle [open [dict get $models slow]]
set text [read $handle]
close $handle
if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    fail "no cell in [dict get $models slow]"
}
set widths [dict create]
foreach {all name from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);} $text] {
    dict set widths $name [list $from $to]
}
set ports [dict create]
foreach {all name direction} [regexp -all -inline {\m(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^\{\}]*?direction\s*:\s*(\w+);} $text] {
    regsub {\[\d+\]$} $name {} name
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
        fail "$name is both [dict get $ports $name] and $direction in the model"
    }
    dict set ports $name $direction
}
if {[dict size $ports] < 2} {
    fail "no ports read from the model of $cell"
}

# Write a top that holds the block alone, with its ports brought out
set top_file $out/port_top.v
set handle [open $top_file w]
puts $handle "module port_top ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
    set range ""
    if {[dict exists $widths $name]} {
        set range " \[[join [dict get $widths $name] :]\]"
    }
    puts $handle "  $direction$range $name;"
}
puts $handle "  $cell u_cep ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
puts "ports: $cell with [dict size $ports] ports in $top_file"

# Read the models and the kit's buffers for the port drivers
set library_dir $platform_dir/lib/NLDM
set corner_files [dict create slow SS fast FF]
set libraries [dict create]
if {[catch {
    dict for {corner model} $models {
        set buffers $library_dir/asap7sc7p5t_INVBUF_LVT_[dict get $corner_files $corner]_nldm_220122.lib.gz
        read_liberty $model
        read_liberty $buffers
        dict set libraries $corner [list $model $buffers]
    }
    read_verilog $top_file
    link_design port_top
    set_mode chip
    set ::cep_instance u_cep
    with_output_to_variable sdc_messages {read_sdc -mode chip $chip_sdc}
    dict for {corner files} $libraries {
        define_scene chip_$corner -mode chip -liberty $files
    }
} message]} {
    fail "the models or $chip_sdc cannot be read: $message"
}

# Take any warning of the constraints as a fault
# The timer goes on past a line that it can't apply, such as one that names a missing clock, and only warns.
set warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR}]
if {[llength $warnings]} {
    puts [join $warnings "\n"]
    fail "[llength $warnings] warnings while reading $chip_sdc"
}
puts "ports: read $chip_sdc at the slow and the fast corner"

# Find the worst setup slack at the slow corner or hold slack at the fast one of a port bit
proc worst_slack {kind port scene} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -path_delay $side -from $port -scene $scene]
    } else {
        set paths [find_timing_paths -path_delay $side -to $port -scene $scene]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Time every port bit, grouped by port
set report [open $out/ports.tsv w]
puts $report "port\tdirection\tsetup_slow_ps\thold_fast_ps"
set groups [dict create]
set untimed {}
set timed_held {}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $port name object
    set direction [get_property $object direction]
    set setup [worst_slack setup $object chip_slow]
    set hold [worst_slack hold $object chip_fast]
    puts $report "$name\t$direction\t$setup\t$hold"
    if {$name in $held} {
        if {$setup ne "" || $hold ne ""} {
            lappend timed_held $name
        }
        continue
    }
    if {$setup eq "" || $hold eq ""} {
        lappend untimed $name
        continue
    }
    regsub {\[\d+\]$} $name {} group
    foreach kind {setup hold} {
        set slack [set $kind]
        if {![dict exists $groups $group $kind] || $slack < [lindex [dict get $groups $group $kind] 0]} {
            dict set groups $group $kind [list $slack $name]
        }
    }
    dict set groups $group direction $direction
}
close $report

# Judge each port against its budget
puts [format "%-22s %-6s %12s %-22s %12s %-22s" port dir "setup SS" "worst bit" "hold FF" "worst bit"]
set misses 0
dict for {group values} $groups {
    lassign [dict get $values setup] setup setup_bit
    lassign [dict get $values hold] hold hold_bit
    set verdict ""
    if {$setup < 0 || $hold < 0} {
        incr misses
        set verdict " MISS"
    }
    puts [format "%-22s %-6s %12.1f %-22s %12.1f %-22s%s" $group [dict get $values direction] \
        $setup $setup_bit $hold $hold_bit $verdict]
}
puts "ports: held in mode func, without arcs: [join $held {, }]"
if {[llength $timed_held]} {
    puts "ports: timed although held: [join $timed_held {, }]"
}
puts "ports: every bit in $out/ports.tsv"

# Fail on an untimed port bit or a miss
if {[llength $untimed]} {
    fail "[llength $untimed] port bits have no timed path at one corner: [join [lrange $untimed 0 9] {, }]"
}
if {![dict size $groups]} {
    fail "no port is timed"
}
if {$misses} {
    fail "$misses of [dict size $groups] ports miss their budget under $chip_sdc"
}
puts "ports: PASS, [dict size $groups] ports meet their budgets at the slow corner for setup and the fast one for hold"
