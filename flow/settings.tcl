# Layout settings of cep_top

# Design
set design_top cep_top
# Speed grade, whose name the constraints in constraints/ take
set grade_name cep_top
set supply_power VDD
set supply_ground VSS
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set sram_master fakeram_256x64
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Corners
set corner_names {slow fast}
set corner_files {SS FF}
# Hand-off views take the typical corner too, one corner a session.
set view_corner_names {slow typical fast}
set view_corner_files {SS TT FF}
set mode_names {func shift}

# Cells kept out of every step
# Clock gates are sized on RVT. The tree builder sizes every gate by its load and took LVT for 992 of
# the 1,400 inferred gates, which then held a tenth of the leakage at about 32 nW a gate, against
# 4.5 nW on RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DHL* DLL* ICGx*DC* ICGx*_ASAP7_75t_L}
# Setup repair alone may use SLVT, on late paths, to keep its share low.
set sparing_cells {*_ASAP7_75t_SL}

# Floorplan
# The outline is frozen at the RTL freeze, so that pins, bumps, banks and the grid stay where they
# are whatever the netlist. The core holds 562 rows of 3,936 sites, a whole number of 0.432 um steps.
set die_width 216.864
set die_height 156.060
set core_width 212.544
set core_height 151.740
set core_margin 2.16
# Cells and banks of the synthesis netlist fill 53% of the core at the start. A netlist that moves
# this by more than 1.5 points, about 6% of the cell area, is planned again.
set start_utilization 0.53
set start_utilization_tolerance 0.015
set bank_channel 20.0
set bank_gap 1.92
set bank_halo 1.08
set track_grid 0.432

# Pins
set north_pin_layers {M5 M7}
set north_pin_pitch 0.55
set west_pin_layers {M4 M6}
set west_pin_pitch 0.5
set pin_corner_gap 3.0

# Power grid
set rail_width 0.018
set strap_m5 {0.12 5.4 0.30}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 10.8 2.0}
set strap_m8 {1.6 10.0 1.0}
set strap_m9 {1.6 10.0 1.0}
set bank_strap_m5 {0.12 1.92 0.48}
set bump_pitch 50.0
set bump_size 16.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set layer_rc_m8 0.0084
set layer_rc_m9 0.0089

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Test logic
set clock_select_cell AO22x2_ASAP7_75t_L
set clock_select_inverter INVx2_ASAP7_75t_L

# Placement
set place_density 0.62
set root_gate_patterns {*.u_root_gate.* *.u_queue_gate.* *.u_state_gate.* u_ingress.u_time_gate.* u_cfg_clock_gate.*}
set root_offset 6.0
set scan_chain_count 8

# Spare cells
# Clusters stand on a grid of 368 sites by 80 rows whose columns meet the centres of the channels in
# and between the bank groups. A point on a bank or its keep-out gets no cluster. Each cluster holds
# the mix below, every input tied low by its own tie cell, and the limit bounds the distance from any
# logic cell to the nearest spare of each type. Each unit with registers on the free-running core
# clock needs a spare flop on that clock within the smaller pitch, so each such unit gets a flop of
# its own, with its own tie, fixed beside its free-running registers and named spare_f_<unit>_sdf.
set spare_origin {9.008 12.960}
set spare_pitch {19.872 21.600}
set spare_mix {inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R ao32 AO32x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R sdf SDFHx1_ASAP7_75t_R icg ICGx1_ASAP7_75t_L}
set spare_tie {tie TIELOx1_ASAP7_75t_R}
set spare_unit_flop {sdf SDFHx1_ASAP7_75t_R}
set spare_distance_limit 30.0
# Each revision tie gets an unwired partner of the opposite kind beside it, named
# u_cfg.u_revision<i>.u_partner. The pattern also takes the generate block that synthesis keeps in the
# tie's name (u_cfg.u_revision<i>.tie.u_tie).
set revision_pattern {u_cfg.u_revision[0-9].*u_tie}
set revision_count 8
set revision_masters {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# Clock tree
# The tree is built of RVT buffers below an LVT root. Most of its cells stand below the queue entry
# and row-group gates, which stay closed in most cycles even at full load, so their leakage outweighs
# their switching. On LVT the tree's 1,124 cells leaked 54 uW, a fifth of the block's leakage.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
# Gates moved to the centre of their loads before the tree is built; none, since the moved gates'
# shorter subtrees were padded back to the longest branch (183 more buffers, attempt 1).
set clock_leaf_gate_patterns {}
# Leaves aim at 70 ps at SS, about 49 ps at typical against the sign-off's 60 ps, so that a leaf
# drives more flops: 628 buffers in place of 891 (attempt 5).
set clock_tree_options {-max_slew 70}
# Flavor for the tree cells on the ungated trunk and below the root gates, none to keep the list's;
# LVT there spread the arrivals to 96.5 ps, which the builder could not even out (attempt 3).
set clock_fast_flavor ""
set clock_repair_options {}

# Port buffers
# Every input but the two clocks meets one buffer at its pin. The input budgets count from another
# register's mean clock arrival, so the hold check of a register at the pins sets its own late arrival
# against that register's early one, 30 to 50 ps apart with the derates. An input that only feeds
# flops therefore takes a delay cell as its buffer.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_delay_cell HB4xp67_ASAP7_75t_R
set clock_ports {clk test_clk}

# Scan order behind the tree
# The next flop of a chain is taken from the next 64 in location order, and each picosecond of hold
# skew over 5 ps weighs as much as a micron of wire.
set scan_order_window 64
set scan_order_skew 5.0

# Repair
# A hold margin just under 0 stops repair from padding ends that meet hold before routing, and the
# post-route ECO mends what routing takes from them.
set hold_margin -1
set setup_margin 15
# Hold repair alone may use the delay cells, which the barred list holds.
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Post-route ECO
# Setup under 25 ps on the extracted wires is repaired, and leakage recovery after it keeps every end
# at that margin or at the worst slack that the routed layout already had. The margin covers the
# record's window, 2% of the period (18.9 ps), within which a later run of the same release must stay,
# and the 6 ps by which the flow's extraction read setup above the sign-off's on the 1.2 GHz grade.
# The faster grade is a layout of its own, so no allowance for one is kept here.
set eco_setup_margin 25
# Hold keeps 5 ps as OpenROAD's timer reads it on the routed DEF, one mode at one corner a session, with
# the port budgets counted as the sign-off counts them. Two sessions run at a time, each on four threads.
# An end under the margin gets delay cells in front of it, at most three, sized by the router's timer to
# its shortfall and a guard of 0.3 ps, and the layout is timed again, in at most three rounds.
set eco_hold_margin 5
set timer_sessions 2
set eco_hold_rounds 3
set eco_hold_chain 3
set eco_hold_guard 0.3
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_adjustment 0.25
# M6 keeps a smaller reserve. Over the banks it is the only horizontal layer, and at the pin edges of
# node 1's west banks the global router ran out of its adjusted capacity by one track on 7 to 13
# gcells once the spares were in, though every one had free tracks. M6 carries no cell pins, so it
# needs little room for pin access.
set route_adjustment_m6 0.05

# Fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# A speed grade other than the 1.06 GHz engine names the file of its own settings in FLOW_GRADE_SETTINGS,
# which follow these and replace what they name. The floorplan, pins, spares and revision settings stay
# these, and the checks read them from this file.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
