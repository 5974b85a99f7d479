# Metal-only edits of cep_top

source flow/settings.tcl
set_thread_count 4
set stage_output $::env(STAGE_OUTPUT)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set edits_file $::env(METAL_EDITS)

# Find an instance pin by its INSTANCE/PIN name
proc find_pin {name line_number} {
    set split [string last / $name]
    if {$split < 1} {
        error "metal eco: line $line_number: '$name' is no INSTANCE/PIN"
    }
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set pin_name [string range $name [expr {$split + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: line $line_number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "metal eco: line $line_number: [[$inst getMaster] getName] has no signal pin $pin_name"
    }
    return $iterm
}

# Find the one output of a tie cell
proc tie_output {name line_number} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: line $line_number: no instance $name"
    }
    set type [[$inst getMaster] getType]
    if {$type ni {CORE_TIEHIGH CORE_TIELOW}} {
        error "metal eco: line $line_number: $name is a [[$inst getMaster] getName], not a tie cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $iterm $type]
        }
    }
    error "metal eco: line $line_number: $name has no output pin"
}

# Note the nets on both sides of a pin that changes
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Lift dont_touch from a net or instance that an edit changes, and note it for later
# The database refuses to connect or disconnect a pin of a dont_touch instance or net.
proc lift_mark {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}

# Read the edits
set handle [open $edits_file]
set lines [split [read $handle] "\n"]
close $handle
set touched [dict create]
set applied {}
set opened {}
set lifted {}
set moved_marks {}
set line_number 0
foreach line $lines {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} {
        continue
    }
    set verb [lindex $words 0]
    set arguments [lrange $words 1 end]
    set counts {net 1 connect 2 tie 2 break 1}
    if {![dict exists $counts $verb]} {
        error "metal eco: line $line_number: '$verb' is no metal-only edit (net, connect, tie, break)"
    }
    if {[llength $arguments] != [dict get $counts $verb]} {
        error "metal eco: line $line_number: $verb takes [dict get $counts $verb] names, not '[join $arguments]'"
    }

    switch $verb {
        net {
            # Create an empty net for a spare output
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: line $line_number: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
            lappend applied "net $name created"
        }
        connect {
            # Move a pin onto a net, off the one that it had
            lassign $arguments pin_name net_name
            set iterm [find_pin $pin_name $line_number]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal eco: line $line_number: no net $net_name"
            }
            if {[$net isSpecial]} {
                error "metal eco: line $line_number: $net_name is a supply or special net"
            }
            set old [$iterm getNet]
            if {$old eq $net} {
                error "metal eco: line $line_number: $pin_name is on $net_name already"
            }
            touch $old
            touch $net
            foreach object [list [$iterm getInst] $old $net] {
                lift_mark $object
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend applied "$pin_name from [$old getName] to $net_name"
            } else {
                lappend applied "$pin_name to $net_name"
            }
            $iterm connect $net
        }
        tie {
            # Move a net from one tie cell to one of the other kind
            lassign $arguments from_name to_name
            lassign [tie_output $from_name $line_number] from from_type
            lassign [tie_output $to_name $line_number] to to_type
            if {$from_type eq $to_type} {
                error "metal eco: line $line_number: $from_name and $to_name are both $from_type"
            }
            set net [$from getNet]
            if {$net eq "NULL"} {
                error "metal eco: line $line_number: $from_name drives no net"
            }
            if {[$to getNet] ne "NULL"} {
                error "metal eco: line $line_number: $to_name drives [[$to getNet] getName] already"
            }
            touch $net
            foreach object [list [$from getInst] [$to getInst] $net] {
                lift_mark $object
            }
            $from disconnect
            $to connect $net
            lappend moved_marks [$from getInst] [$to getInst]
            set levels {CORE_TIEHIGH high CORE_TIELOW low}
            lappend applied "[$net getName] from $from_name ([dict get $levels $from_type]) to $to_name ([dict get $levels $to_type])"
        }
        break {
            # Take a pin off its net
            set pin_name [lindex $arguments 0]
            set iterm [find_pin $pin_name $line_number]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "metal eco: line $line_number: $pin_name is on no net"
            }
            touch $net
            foreach object [list [$iterm getInst] $net] {
                lift_mark $object
            }
            $iterm disconnect
            lappend applied "$pin_name off [$net getName]"
            if {[$iterm isInputSignal]} {
                lappend opened $pin_name
            }
        }
    }
}
if {![llength $applied]} {
    error "metal eco: $edits_file holds no edit"
}
foreach entry $applied {
    puts "metal eco: $entry"
}

# Set dont_touch again where it was lifted
# A tie cell's mark follows its net to the other cell of the pair, so that the wired one keeps it.
foreach {from to} $moved_marks {
    set index [lsearch -exact $lifted $from]
    if {$index >= 0} {
        set lifted [lreplace $lifted $index $index $to]
    }
}
foreach object [lsort -unique $lifted] {
    $object setDoNotTouch 1
    puts "metal eco: dont_touch kept on [$object getName]"
}

# Stop at a touched net with two drivers, or with loads and no driver
# A port into the block drives its net, and a port out of it loads its net.
set lonely {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        error "metal eco: net $name has $drivers drivers"
    }
    if {$drivers == 0 && $loads > 0} {
        error "metal eco: net $name has $loads loads and no driver"
    }
    if {$loads == 0} {
        lappend lonely $name
    }
}
if {[llength $lonely]} {
    puts "metal eco: note, [llength $lonely] touched nets load nothing: $lonely"
}

# Stop at an input that the edits leave open
# A floating gate draws current and reads as unknown, so a broken input must be connected again,
# to a tie net if nothing else.
foreach pin_name $opened {
    if {[[find_pin $pin_name 0] getNet] eq "NULL"} {
        error "metal eco: input $pin_name is left open; connect it to a net, such as a tie cell's"
    }
}

# Take the wires off the touched nets, which are routed again from scratch
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $touched] nets touched"

# Save the edited layout, its touched nets, its edits and its dont_touch marks
# DEF holds no dont_touch, so the marks are listed for the database that the spliced DEF gives.
write_def $stage_output.def
set handle [open $stage_output.dont_touch w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $handle "net [$net getName]"
    }
}
close $handle
set handle [open $stage_output.nets w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $stage_output.rpt w]
puts $handle [join $applied "\n"]
close $handle
puts "metal eco: saved $stage_output.def"

# Run the tools' own end-of-session checks, where the make include names a hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}
