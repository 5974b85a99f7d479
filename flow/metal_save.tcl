# Database of a metal-only change

source flow/settings.tcl
set_thread_count 4
set stage_output $::env(STAGE_OUTPUT)

# Read the kit's views and the spliced layout
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Mark dont_touch again, which DEF does not hold
set handle [open $::env(METAL_DONT_TOUCH)]
set marks 0
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(instance|net) (\S+)$} $line match kind name]} {
        error "metal save: unread dont_touch line '$line'"
    }
    if {$kind eq "instance"} {
        set object [$block findInst $name]
    } else {
        set object [$block findNet $name]
    }
    if {$object eq "NULL"} {
        error "metal save: no $kind $name for its dont_touch mark"
    }
    $object setDoNotTouch 1
    incr marks
}
close $handle
puts "metal save: $marks dont_touch marks"

source flow/save.tcl
