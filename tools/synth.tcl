# Synthesis of cep_top

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
puts "synthesis: $top into $out"

# Read libraries, slow corner, standard cells first
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_thread_count $env(SYNTH_THREADS)

# Bar cells without a scan twin, asynchronous flops, latches and scan flops
set_dont_use $env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer leaf gates from register enables
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# Read the design
set include_args {}
foreach dir $env(SYNTH_INCLUDES) {
    lappend include_args -I $dir
}
set define_args {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend define_args -D $define
    }
    puts "synthesis: defines $env(SYNTH_DEFINES)"
}
read_verilog -top $top {*}$include_args {*}$define_args {*}$env(SYNTH_FILES)
link_design $top

# Keep the revision ties and their reads
# Tie cells count as plain logic, which synthesis may rebuild and fold into the read select, so set_dont_touch holds them for a metal fix.
set revision_ties [get_cells u_cfg.u_revision*.tie.u_tie]
puts "synthesis: keeping [llength $revision_ties] revision ties"
if {[llength $revision_ties] != 8} {
    error "synthesis: found [llength $revision_ties] revision ties, not 8"
}
set_dont_touch $revision_ties

# Constrain by the functional mode
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build, with stages and hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# Report size and timing
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
puts "synthesis: done"
