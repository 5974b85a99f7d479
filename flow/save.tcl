# Layout session end

# Run the tools' own end-of-stage checks, where the make include names a hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Save the stage, and its netlist without taps and fillers
write_db $stage_output.odb
write_def $stage_output.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $stage_output.v
puts "stage: saved $stage_output"
