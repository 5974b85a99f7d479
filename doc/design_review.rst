Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone.
Each row gives a failing case that they showed, its severity, the fix that the plan now carries, and the test or run that covers it.
Rows S1 to S5 come from a second reading of the plan, made after the RTL was started, and row F1 from a probe of the frozen RTL.
Rows E1 to E5 are findings on the plan of release 1.1, which adds spare cells, a revision field that metal can change and a metal-only change stage.
Rows G1 to G5 are findings on the plan of release 1.2, the input-stall flag made in metal on the 1.1 layout.
Rows H1 to H4 are findings on the plan of release 1.3, which folds that flag into the RTL, the model and the testbench on a new base layout.
Rows I1 to I5 are findings on the plan of release 1.4, which cuts power on the function of 1.3.
Rows J1 to J5 are findings on the plan of release 1.5, which adds the 1.2 GHz grade ``cep_top_1200`` beside the 1.06 GHz engine.
Rows K1 to K5 come from a simulation of release 1.5 at commit 198817d against the interface document, and from a comparison of the SRAM's timing view with the kit's corner views.
Rows K6 and K7 come from a one-line fault of the RTL that every test passed, and from ``make signoff`` in a clean checkout of commit 7b3341f.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Root-gate enables computed a cycle ahead can't see an arrival, so an idle engine with ``tready`` high loses a beat whose capture edge is gated off. The first AXI4-Lite request after idle is lost the same way.
     - serious
     - Port registers hang on leaf gates off the ungated trunk, enabled in the same cycle by ``valid`` and ``ready``.
     - Bench run ``late_tick`` (first event and first AXI4-Lite request after 100 idle cycles), ``partial_load``
   * - R2
     - With an occupancy enable at 0 from a random start, egress's ``tvalid`` flop never sees its synchronous reset and a spurious match leaves. A configuration reset with the bus idle keeps the old pattern.
     - serious
     - Each domain's registered reset is ORed into every root and leaf enable, resets last at least four core cycles, and the bucket clear sequence always runs.
     - Gate-level runs from random starts, the four-state simulation after reset, bench runs ``core_reset`` and ``config_reset``
   * - R3
     - A ``cfg_phase`` that marks the cycle ending on a 530 MHz edge puts ``cfg_clk`` one core cycle late, leaving 15 ps for every AXI4-Lite path, which neither timing nor a zero-delay simulation shows.
     - serious
     - ``cfg_phase`` marks the core cycle that begins on a 530 MHz rising edge, and its registered copy enables the gate.
     - Bench assertion in every run that AXI4-Lite outputs change only on the 530 MHz reference edge
   * - R4
     - 32-bit time fails near zero and at the wrap. With WINDOW 1000, A at 100 and B at 200 give a bound that wraps, and the match is lost.
     - serious
     - Every time compare is modulo 2^32 with WINDOW below 2^31.
     - Bench run ``time_wrap``
   * - R5
     - Results depend on timing that an untimed model can't see, through the tick, through a window raised while entries wait, and through purge.
     - serious
     - The tick is defined exactly, the model takes each event's idle gap, locked registers refuse writes unless matching is disabled and the engine empty, enabling clears the bucket state, and the overwrite counter is checked within bounds.
     - Bench runs ``late_tick``, ``registers``, ``backpressure``
   * - R6
     - BIST started with items in flight takes the banks from them, so a probe reads march data or a good bank fails.
     - serious
     - On a start ``tready`` falls, purge stops, the march waits until the engine is empty, and the bucket state is cleared after it.
     - Bench run ``bist``, BIST on the final netlist
   * - R7
     - The kit's SRAM view charges 1.345 pJ on every clock edge, so power and IR would count each bank at 2.85 mW whenever its clock runs.
     - serious
     - A clock gate per bank enabled by its own access, and a run-time copy of the view with energy scaled to 2.0 mW at an access every cycle. IR figures are estimates.
     - Sign-off power and IR on the routed layout, the bank enable-rate report
   * - R8
     - A four-hit group at the last node leaves at cycles 9 to 12, so its later matches exceed 10 cycles.
     - minor
     - Latency is defined to an event's first match, and the rest follow one a cycle.
     - Bench run ``latency``
   * - R9
     - During a core reset alone, AXI4-Lite would accept a BIST start or a counter read although the logic behind it is in reset.
     - minor
     - AXI4-Lite ready signals are low while either reset or the clear sequence is active.
     - Bench run ``core_reset``
   * - R10
     - A BIST compare at the west edge pulls 768 read-data bits through the channels and 200 um west.
     - minor
     - The compare sits in each bank wrapper, and one fail bit per bank leaves.
     - Congestion map at global route
   * - R11
     - The unit table summed to 54,400 cells and 14,000 flops, not the 50,000 and 13,000 stated.
     - minor
     - Totals corrected, ``EMIT_DEPTH`` set from the first synthesis, and the outline and chain length follow the count.
     - Cell count at first synthesis in the run table
   * - S1
     - A core reset would clear ``now`` to 0, so a stream whose first timestamp is 0x9000_0000 counts as older than ``now`` and is dropped, and so is every later event until the timestamps wrap.
     - serious
     - A TIME_VALID flag, cleared by core reset and by enabling matching. While it is clear no event is late, and the first accepted event loads ``now``.
     - Bench run ``time_wrap``
   * - S2
     - Nodes 2 and 3 hold only the start timestamp, so with A at 10, B at 20 and C at 20 the match A-B-C is reported, while A at 20 then B at 20 is refused at node 1. One tie is treated two ways.
     - serious
     - One rule at every node. Equal timestamps are allowed and ordered by acceptance, so a lane hits when ``0 <= ts - start <= WINDOW``.
     - Bench run ``time_wrap`` (ties at every node)
   * - S3
     - An expired entry that purge has not reached hits again once the timestamps have advanced by about 2^32, and the outcome depends on purge timing. At full load the banks are never idle, so no scan runs.
     - serious
     - Each node records when the scanner last began a full pass, and before issuing an event 2^31 or more beyond that time it stalls and completes a pass. Row F1 replaces this with holds from 2^30.
     - Bench run ``time_wrap``
   * - S4
     - A configuration reset alone returns the pattern registers to their defaults under items in flight, so a waiting partial match either leaves as a false match or a finished match is lost, whatever the default length.
     - serious
     - A configuration reset also discards every item and group held in ingress, the queues and the nodes, while a match beat already offered stays until it is accepted.
     - Bench run ``config_reset``
   * - S5
     - CRC-32 is linear, so its seed XORs one constant into every hash. Which keys share a bucket or a tag, and therefore every match and counter, is the same for every seed, and the seed gives no protection against keys chosen to collide.
     - minor
     - None in this engine. The plan's hash is kept, and the interface document states that the seed only relabels buckets. A keyed hash that is not linear would be needed for that protection.
     - Bench run ``patterns`` (two seeds give the same beats)
   * - F1
     - A node holds entries, its time has not moved since its last purge pass began, and the event at its head lies 2^31 past that pass. The forced pass waits for node time to move, and the held head keeps it still, so the node stalls for ever: an event at no position moves ``now`` by 2^30 and the next, one cycle later, lies 2^31 + 10 past the entries. Events that reach no node can also move time 2^32 past a busy node's entries, and an expired entry then hits.
     - serious
     - Every event passes through every node of the pattern, so node time follows the stream. An event 2^30 or more past the pass time is held while forced passes run, each 2^30 past the last pass time with node time moved up to it. An idle node follows ``now`` in steps of at most 2^28, and a pass is urgent from 2^28. The bounds are worked through in the plan's Time compare section.
     - Bench run ``time_wrap`` (parts "Follow a jump of now at once" and "Turn time past a busy node", which fail on commit 04da5f2 in run r09), and forced passes in ``backpressure``, ``core_reset``, ``config_reset``, ``bist`` and ``late_tick``; the bench passes on the fixed RTL in runs r11 and r12
   * - E1
     - A spare scan flop stitched into a chain with its scan enable tied low stops shift at that flop, and a spare flop left off every chain fails the scan check and the floorplan check, which take scan flops by cell type.
     - serious
     - Spare cells are named ``spare_*`` in every stage. The scan stitch, the chain order behind the tree, the scan check's chain walk and the floorplan check leave that pattern out, and the spare report fails on a spare flop on a chain.
     - ``make check-scan`` and ``make check-spares`` in runs r14 and r16, and the release fault ``scan_spare``, which the scan check catches
   * - E2
     - A spare flop or clock gate with its clock pin tied off is an unclocked register to the flow's constraint check and to the sign-off's ``constrained`` check.
     - serious
     - The spare flop and gate take their clock from the clock net of the nearest functional flop, so after the tree they hang on a nearby leaf, and every other input is tied low. They are not dont_touch, since the tree builder must drive them.
     - The constraint check at the end of every layout stage, the sign-off's ``constrained`` check in runs r14 and r16
   * - E3
     - A revision written as a constant is folded into the read logic by synthesis, a tie cell that drives nothing is dropped, and legalization can move a tie cell away from its partner.
     - serious
     - Each revision bit is an instance of ``cep_revision_bit``, which holds the kit's tie cell and is kept through synthesis like the clock-gate wrapper. Its partner of the other kind is placed beside it after global placement, and both are fixed, the wired one and its net dont_touch.
     - The ID read of 0x4345_5002 in bench run ``registers``, the revision pairs in ``make check-spares`` (runs r14 and r16), and the ID read of 0x4345_5003 on the netlist of the metal-only trial (run r15)
   * - E4
     - Incremental detailed routing redraws untouched nets and clock trunks, and a metal-only change has no hold cell to mend what that costs, while hold at FF in ``shift`` has 5 ps.
     - serious
     - The metal-only stage routes only the touched nets, with every other net held as special wiring in a scratch session, splices their wiring into the patched layout, and stops if any untouched net's wiring differs from the start.
     - Run r15: the stage's own comparison, its slack at each corner before and after, and the sign-off's ``frozen`` check with ``base_layers`` kept
   * - E5
     - The floorplan check reads the floorplan stage's DEF, which holds no spares, so it never counts them.
     - minor
     - The check adds the area of the spares and revision partners in the placed layout to the start's area, prints their count and area, and judges the sum.
     - ``make check-floorplan`` in CI, on the layout of run r14 and in the whole sign-off of run r16
   * - G1
     - The change's sign-off configuration includes the released one, whose ``design`` names the 1.1 RTL and testbench, and included files can't override one another. The ``rtl`` check would compare the changed netlist with the 1.1 RTL and fail, and the bench and mutants would never exercise STALLED.
     - serious
     - The settings that both releases share stand in ``signoff/cep_top.setup.toml``, which takes its design file, synthesized netlist and layout from variables. The released configuration sets them to today's files, and ``signoff/cep_top_1_2.toml`` sets them to ``eco/design.json`` (the patched RTL, model and testbench), the change's reference netlist and the changed layout.
     - The change's ``rtl``, ``bench``, ``mutants`` and ``gatesim`` checks on the patched sources in runs r17 and r18
   * - G2
     - The patch as planned leaves revision bit 0 at its old value while the edit list moves its net to the TIEHI partner, so ``equiv`` and ``rtl`` differ on ``s_axil_rdata[0]`` for a read of ID. A spare flop whose D takes the inverted next value holds the complement of the reference register and fails the proof.
     - serious
     - The patch sets revision bit 0 to 1 (ID 0x4345_5003) in the RTL, model, testbench and interface document. The spare flop's D takes the true next value and ``spare_c36_inv0`` restores the true output.
     - The change's ``equiv`` and ``rtl`` checks, and ``make eco-equiv`` with every point decided (1,155 and 37,902 points), in runs r17 and r18
   * - G3
     - Moving a spare flop's clock pin to a free-running leaf touches both leaves, and the metal stage routes each touched net whole, so every sink on both gets new clock wiring.
     - serious
     - Every spare flop near the configuration unit sits on a gated leaf, and the one on a free-running leaf lies 150 um away, so the flag's flop does move, from ``clknet_leaf_4__015852_`` (25 configuration registers) to ``clknet_leaf_47_u_clock_mux_clk_out`` (``enable_seen``, ``engine_busy``, ``beat_valid``). The metal stage times every register on a touched clock net, to its data pins and from its clock pin, in both modes at both corners, before and after.
     - The metal stage's timing report (least hold at FF on the two leaves 19.9 ps, run r18), the change's ``slack``, ``corners`` and ``clocks`` checks in runs r17 and r18
   * - G4
     - A configuration reset in mid-traffic drops ``s_axis_evt_tready`` one core cycle after the reset is sampled, while the core copy of CTRL.ENABLE falls two cycles later, so a beat still offered sets STALLED across a reset that is said to keep it.
     - serious
     - The interface document states that a beat refused in the first two core cycles of a configuration reset sets STALLED, and that the reset keeps it after that.
     - The patched ``registers`` run, whose configuration reset in mid-traffic offers single beats three and four core cycles after ``s_axil_aresetn`` falls, which must set STALLED, and five cycles after, which must leave it, since matching is disabled by then; it passes on the patched RTL and the changed netlist and fails on 1.1's (runs r17 and r18)
   * - G5
     - The flag register, left off every chain with its spare name, is an unscanned functional register that the scan check and the spare check both skip, so full scan is lost with no check failing.
     - serious
     - The edit list stitches the flag between ``enable_seen`` and ``engine_busy`` on its leaf, with SE on their scan-enable net. The equivalence script, the scan check, the spare check and the floorplan check read ``eco/stalled.spares`` and treat the listed spares as logic, and every other spare stays out.
     - The scan shift through all eight chains on the changed netlist (chain 4 with 1,886 flops) in runs r17 and r18, and the release fault ``stalled_off_chain`` in run r18
   * - H1
     - The four-state bench checks ID against a constant (0x4345_5002 in 1.1, patched to 0x4345_5003 in 1.2). Once the testbench is locked, the next layout revision reads another ID, the four-state run fails, and the bench can't be changed.
     - serious
     - No testbench names a revision. The main bench reads the expected ID from the case data, which the generator takes from the model, and the four-state bench takes it from ``+expected_id``, which make reads from the model beside the RTL folder. A bench without the plusarg fails.
     - ``make four-state`` run once with the revision ties and the model's constant moved to 0x5A and ``tb/`` untouched: it read ``4345505a`` and passed
   * - H2
     - A source that holds every beat can't place a refusal in one cycle alone: around a counter clear in a BIST run, and at the end of a core reset, the port stays closed for hundreds of cycles, so the held beat is refused again and sets STALLED whatever the clear did. Ported as written, the 1.2 tests fail on correct RTL; dropped, three flag faults caught in 1.2 pass.
     - serious
     - The bench keeps a one-cycle probe in those cycles only, as its one stated exception to AXI4-Stream, and holds beats everywhere else.
     - Release faults ``stalled_clear_loses``, ``stalled_clear_late`` and ``stalled_reset_input`` of the sign-off configuration, each failing the ``registers`` run (runs r20 and r21)
   * - H3
     - After 1.3 the locked testbench is 1.3's, so a rebuild of 1.0, 1.1 or 1.2 from its release commit meets a lock whose bench differs, its lock check fails and its ``make signoff`` gives no SIGNOFF PASS.
     - serious
     - A rebuild of an older release is compared with the limits of its own time, from a clone outside the project folder, where the lock check does not apply, and the README says so.
     - Run r19: release 1.2 rebuilt from its release commit in such a clone
   * - H4
     - With held beats, a probe is eventually accepted after the BIST, the clear sequence or a configuration reset. With matching enabled the acceptance changes EVENT_COUNT, ``now`` and perhaps a match, which the 1.2 generator gives the model only in one case, so the counters read one event more than the model predicts.
     - serious
     - A held beat is an event of the case, which the model takes where the port accepts it. Only the one-cycle probe of H2 is never an event.
     - The ``registers`` run on the RTL (sign-off ``bench``) and on the routed netlist (``make netlist-bench``), with the counters checked after every stall case, in runs r20 and r21
   * - I1
     - The first plan gave each bucket row and queue entry a new leaf gate and removed their hold multiplexers. Synthesis already infers a gate from each register enable, so in a full-load cycle in which node 2 writes row 17 only that row's and the written entry's gates pass the edge, before and after such a change, and the targets rested on a saving that the netlist already has.
     - serious
     - ``make power-breakdown`` splits the standard-cell power of a routed layout into clock buffers, explicit gates, inferred gates, clock wires, register clock pins, register data, logic and leakage, by unit, with the open share of every gate, and every fix names the line that it reduces. On 1.3 it found the queue gates open in every full-load cycle and feeding 352 inferred gates a node, of which 44 pass the edge, and the state gates feeding 256 row gates for half a row written a cycle.
     - The breakdown of the 1.3 layout and of the 1.4 layout side by side, and a layout run for each fix (run r22)
   * - I2
     - The post-route ECO repairs every end below 80 ps of setup and alone may use SLVT. Leakage recovery before it would be undone by the ECO's SLVT, and run in the other order the flow would hold two margins on the same ends.
     - serious
     - The ECO repairs setup to one margin of 40 ps, derived in the plan from the record's window and a speed grade, and then raises thresholds on the extracted wires as the last change to cells, keeping every end at that margin. The SLVT count stands beside every leakage figure.
     - The ECO stage's recovery lines (threshold steps taken and taken back, worst setup after) and the leakage by threshold voltage before and after (run r22)
   * - I3
     - A new gating level with a reset term in its enable opens every row gate in a configuration reset, and each row loads the last branch of its update select, so ``any_valid`` rises and purge wakes the nodes while matching is disabled. No port shows it, so the locked bench can't catch it.
     - lesser
     - A reset writes no row and stands in no row or group enable; only the clear sequence clears the rows.
     - ``make release-equiv``: 1.3's release RTL, revision ties set to 1.4's, and 1.4's RTL against 1.4's synthesized netlist, every point decided; a copy without the clear term in the group enables fails it. The proof shows that every register is written in exactly 1.3's cycles, but a group gate that opens too often passes it, since each row keeps its own gate below the group; the breakdown's open share of the group gates (``make power-breakdown``) is the check of that
   * - I4
     - 1.3's metal trial read 0x05, which 1.4 takes as its release value, and a trial that flips bit 0, 1 or 2 of 0x05 reads the value of another release.
     - lesser
     - Every metal trial flips revision bit 7, which the release sequence never reaches, so 1.4's trial reads 0x85.
     - The metal trial on the 1.4 layout in runs r23 and r24: its sign-off with the frozen check passes, one net is routed again with every cell unchanged, the gate-level read gives 0x4345_5085, and the unchanged netlist fails that read; on a 1.3 layout the bit-7 trial read 0x4345_5084
   * - I5
     - The worst-path report and the metal stage were to move to the timer that reads the port budgets as the sign-off does, but the ECO's hold repair stayed on the router's timer, which read the event port 1.2 ps above the sign-off in 1.3 and the configuration port about 16 ps below it. With a new clock tree the reference register moves, and the gap is no longer bounded.
     - lesser
     - The ECO's hold repair, the worst-path report and the metal stage's timing read hold with OpenROAD's timer from the DEF, one mode a session, as the sign-off does.
     - The event port's worst hold at FF read by the ECO stage and the sign-off on the 1.4 layout, +17.593 ps in both (run r22) and +7.372 ps in both on the layout with the planned clock tree (run r23), where the worst-path report reads +7.4 ps, to its one decimal; on a 1.3 layout of this flow the report agreed to 0.001 ps with both
   * - J1
     - The sign-off passes the design file's first clock to the bench as ``+period_ns``, not the limits' clock. A grade that shares ``design.json`` runs every bench, netlist and power run at 943 ps, the power check finds the workload's period unequal to the SDC's 833 ps, and the own scripts, which read the period from ``design.json``, judge the 1.06 GHz activity and pass.
     - serious
     - The grade has a design file of its own with ``clk`` at 0.833 ns, which its configuration names, and every own script takes the period from the design file of its build (make's ``DESIGN``) and prints it. The power check, the power breakdown and the IR activity also stop when the grade's constraints give ``clk`` another period.
     - The grade's sign-off power check and the own power check's printed period, both at 833 ps (run r26); ``make DESIGN=design_1200.json check-power`` on the 1.06 GHz layout fails on the period
   * - J2
     - The RTL ties the revision to 0x05, and the model, the register case, the four-state run and the metal trial take the expected ID from the model. A grade that reads 0x06 fails those runs, a model at 0x06 fails the 1.06 GHz engine, and a per-build value in the RTL forces a new 1.06 GHz layout.
     - serious
     - The revision is the define ``CEP_REVISION`` of each design file, 8'h05 where none is given, so that the 1.06 GHz netlist does not change. The model takes the revision as a value, each grade has its own ``registers`` case, and the expected IDs come from the model at the design file's revision.
     - The ``registers`` runs (``registers_1200`` reads 0x4345_5006), the four-state runs (43455005 and 43455006) and the metal trial of the grade (0x4345_5086) in run r26; the 1.06 GHz synthesized netlist is byte for byte 1.4's
   * - J3
     - The release proof pairs 1.4's registers with today's by name and needs every point decided. A speed fix that carries a prepared bound in new registers, or stores groups in another order, keeps each port's cycles but leaves registers unpaired or with other next states, and the proof fails.
     - serious
     - An RTL change keeps 1.4's registers and their contents and restructures only the logic between them. The trial met 833 ps in every class, so the grade needs no RTL change.
     - ``make release-equiv`` against 1.4's RTL (commit b19bdd4) for both grades, every point decided (run r26 for the grade)
   * - J4
     - One ``eco_setup_margin`` in ``flow/settings.tcl`` and the shared tree and placement scripts feed every stage's hash of both grades. A grade setting placed there rebuilds the 1.06 GHz engine with another tree, ECO and recovery, its DEF leaves r23's while it still reads 0x05, and leakage, 5 uW under its target, is not checked again.
     - serious
     - Each grade takes its settings from a file of its own (``flow/settings_1200.tcl`` after the shared file), and the constraints of both grades are written from shared templates. A change that reaches the 1.06 GHz build is a new layout of that engine with its own revision and a new sign-off.
     - ``make def-unchanged``: the 1.06 GHz build of this project gives r23's routed DEF byte for byte (sha256 8cfb55c0...), in the build beside run r26 and in every later sign-off of that engine
   * - J5
     - CI of one grade took 66 minutes alone and 97 minutes beside the 1.4 release runs. With every routed check and the metal stage on two grades, CI would take about 132 and 194 minutes, past its 180.
     - serious
     - CI takes the grade through placement with its early sign-off, the floorplan check and the proof of the placed netlist (``make ci-grade``), and its routed checks and metal trial run in ``make signoff``.
     - CI's time from a clean checkout with an empty ``HOME``, stated in the README
   * - K1
     - The AXI4-Lite ready registers run on ``cfg_clk`` and saw a clear only through ``clearing``, the registered state of the clear. After a write that raised ENABLE nothing held them low once B was taken, so AWREADY and WREADY were high in the first two cycles of the clear, and at the clear that ends a march they were high for one or two cycles, by the parity of its first edge.
     - serious
     - ``cep_bist`` gives the configuration port ``clear_ahead``, high from the ENABLE rise, in the drain, in the last march cycle and the check state, and at an abort, so that the readies are low from the first cycle of every clear.
     - The locked testbench's check of the readies after every write that raises ENABLE, the four-state run's check of every AXI4-Lite handshake in the clear after ENABLE and after a march, and the release fault ``clear_ports_late`` (runs r27 to r29)
   * - K2
     - Ingress judged a beat in the cycle after its acceptance with the core copy of ENABLE, which changes at that same edge, so the beat accepted in the last cycle of the old value took the new one. A discarded beat at a rising ENABLE loaded ``now`` and made the next events late, and a counted beat at a falling ENABLE was lost with its match.
     - serious
     - Ingress keeps with each beat the ENABLE of its acceptance cycle.
     - The ENABLE-edge steps of the ``config_reset`` run, a beat offered in the cycle of the write's BVALID in both directions, with EVENT_COUNT, LATE_COUNT and the matches checked, and the release fault ``enable_beat_new_value`` (runs r27 to r29)
   * - K3
     - A rising ENABLE started the clear at once, while items queued before it issued after the clear had passed their rows and wrote entries that outlived it, so an event of the new enable period matched one from before it, and events in flight lost partial matches under the clear.
     - serious
     - The clear of a rising ENABLE waits in a drain state until the engine is empty, as a BIST start does before its march, and the ports stay closed meanwhile.
     - The drain steps of the ``backpressure`` run (24 matches of the earlier events in order, no match of key 0x2222 after the clear) and the release fault ``clear_without_drain`` (runs r27 to r29)
   * - K4
     - The event ready register saw a configuration reset only through its registered copy, so ``s_axis_evt_tready`` was high in the first cycle of the reset, and the beat accepted then was discarded without setting STATUS.STALLED.
     - serious
     - The event ready register takes ``s_axil_aresetn`` at configuration edges and masks it at the edges between them, with a two-cycle setup relation in the constraints.
     - The stall steps of the ``registers`` run (STALLED reads 1 after a beat offered in the first cycle of the reset), the four-state run with ``s_axil_aresetn`` unknown between configuration edges, and the release fault ``four_state_reset_unmasked`` (runs r27 to r29)
   * - K5
     - The SRAM's only timing view is typical, and the constraints gave its delays a 10% derate at every corner and its checks none. The kit's flops are 1.42 to 1.54 times slower at SS than at TT, so a bank's clock-to-output at SS was timed about 80 ps short, more than the worst setup slack of either grade.
     - serious
     - The SRAM's delays and checks take derates from the kit's flop corner ratios times the typical-only 10% (specification, section Memories), in both modes of both grades, and every timing figure on a path through a bank is marked as an estimate.
     - The layouts of both grades built and signed off with the new derates (runs r27 to r29); on the layouts of 198817d they cost 89.1 and 109.1 ps of setup at SS
   * - K6
     - A configuration reset that left the predicate register as it was passed every test. The runs read only CTRL, PATTERN, WINDOW, the first filter and HASH_SEED of the configuration registers after a configuration reset, and wrote PREDICATE again before they matched, so a configuration register other than those that kept its value through the reset went unseen.
     - serious
     - The ``registers`` run sets every writable bit, writes HASH_SEED with zeros, since its ones are its reset value, resets the configuration and reads every register.
     - The release fault ``predicate_no_reset`` of both grades, which fails the ``registers`` run with "read of 018 gave 00000777, expected 00000000"; a copy without the hash seed's reset fails it too; the run passes on the RTL and on the routed netlists of both grades (run r30)
   * - K7
     - ``make signoff`` in a clean checkout stopped at once with exit 2 and no sign-off of either grade: each grade's target wrote its log into ``build/``, which a clean checkout lacks.
     - serious
     - The target makes ``build/`` first, removes the summaries of an earlier run, names the grades' logs when a summary is missing, and signs off the grades one after the other.
     - ``make signoff`` in a clean checkout of commit 2b5357f (run r30)
