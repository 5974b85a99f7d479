# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 62,000 cells after layout. A second speed grade, `cep_top_1200`, is a layout of its own at 1.2 GHz from the same RTL, testbench and case data, with the same outline, pins and banks.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.5 is in progress. Both grades are built again with four interface mends and the SRAM's corner derates, and each is signed off by its record run with SIGNOFF PASS: the 1.06 GHz engine `cep_top` (`ID` 0x4345_5007) by r29, in a clone of commit bdb927f, and the 1.2 GHz grade `cep_top_1200` (0x4345_5006) by r28, started at commit 6061dbb. Run r30, `make signoff` in a clean clone of commit 2b5357f, built both grades from the sources and signed off each with SIGNOFF PASS and the same figures. One own check of the grade fails (`eco-corners`, listed in `signoff/pending`), so `make signoff` exits non-zero, and the release run of both grades (`--release`) is not yet made. Release 1.4 stays signed off by its release run r24 (commit b19bdd4).**
Release 1.3 is signed off by its release run r21 (commit 6177413).

| Grade | `clk` | `cfg_clk` | Event, match, AXI4-Lite outside | Revision | Power goal | Signed off by |
|---|---|---|---|---|---|---|
| `cep_top`, 1.06 GHz | 943 ps | 1886 ps (530 MHz) | 380, 420, 900 ps | 0x07 | at most 26.6 mW | record run r29; no release run yet |
| `cep_top_1200`, 1.2 GHz | 833 ps | 1666 ps (600 MHz) | 336, 372, 796 ps | 0x06 | at most 30.1 mW | record run r28; no release run yet |

## Release 1.5: the 1.2 GHz grade, interface mends and SRAM derates

Release 1.5 adds a faster speed grade for a card whose stream switch runs at 1.2 GHz, built as its own layout with 1.4's outline, pins, pin order and bank placement, so that the card takes either grade into the same engine slot. Both grades share one RTL, testbench and case data. The specification describes the grade in section Release 1.5: the 1.2 GHz grade, the mends in sections Clear sequence and the ports and SRAM timing derates, and the review table in rows J1 to J5 and K1 to K7.

- The configuration port is closed from the first cycle of every bucket clear, whichever parity its first edge has, through a clear-ahead signal of the clear controller (row K1).
- Each beat is judged with the CTRL.ENABLE that the core saw in the cycle that accepted it, so the beat at a CTRL write takes the old value (row K2).
- A rising ENABLE with events in the engine first drains the engine, so the earlier events complete with their matches in order and nothing that they write outlives the clear. Both ports stay closed from the write until the clear ends, which a stalled match output can prolong (row K3).
- `s_axis_evt_tready` falls in the cycle after the configuration edge that samples `s_axil_aresetn` low. The ready register takes that input only at configuration edges, and the constraints give the path two core cycles, which the four-state run checks by holding the input unknown between those edges (row K4).
- The SRAM's only timing view is typical. Its delays and checks take derates from the kit's flop corner ratios times the 10% of a typical-only view (1.70 and 0.62 on its delays, 1.92 and 1.10 on its checks, from `scripts/corner_ratios.py`), in both modes of both grades. Every timing figure on a path through a bank is an estimate (row K5).
- The interface document states the cycles of each of these, and the counts of 258 and 257 cycles in which the event port refuses beats after a write that raises ENABLE and after a core reset.
- `make GRADE=1200 ...` builds the grade, with its own design file (`design_1200.json`, `clk` at 0.833 ns and `CEP_REVISION` 8'h06), sign-off configuration (`signoff/cep_top_1200.toml`, which includes the locked `signoff/cep_top_1200.limits.toml`), constraints, flow settings (`flow/settings_1200.tcl`, read after the shared file) and build folders (`build/flow_1200`, `build/checks_1200`, `build/metal_1200`, `build/signoff_1200`). `design.json` gives the 1.06 GHz engine 8'h07.
- `constraints/grades.py` writes the constraints of both grades from one set of templates and checks that each outside delay keeps its 1.06 GHz share of the cycle, rounded up.
- Every own script takes the period from the design file of its build and prints it, and the power check, breakdown and IR activity stop when the grade's constraints give another period.
- The grade's ECO repairs setup to 20 ps, the record's window of 2% of 833 ps and a few picoseconds for the flow's extraction. With the SRAM's corner derates its bank reads reach only +8.0 ps on the flow's extraction and +2.0 ps at sign-off, so the grade meets setup without that margin.
- The 1.06 GHz engine's ECO repairs setup to 25 ps, where 1.4 kept 40 ps: the record's window of 18.9 ps and the 6 ps by which the flow's extraction read above the sign-off at the grade. The faster grade is a layout of its own, so no share is kept for it. At 40 ps the derates left leakage at 0.307 mW (run r27), over 1.4's target of 0.292 mW, and at 25 ps it is 0.2917 mW (run r29).

| Target at the grade | Limit | Release 1.4 (r23) | 1.5, 1.06 GHz (r29) | 1.5, 1.2 GHz (r28) |
|---|---|---|---|---|
| Setup, both modes, every corner (estimate, SRAM typical view) | slack >= 0 | +39.8 ps (SRAM 10% derate) | +22.7 ps | +2.0 ps |
| Hold, both modes, every corner (estimate, SRAM typical view) | slack >= 0 | +5.00 ps (FF) | +5.13 ps (FF) | +5.01 ps (FF) |
| Total power at full load, sign-off | at most 26.6 and 30.1 mW | 25.28 mW | 25.31 mW | 29.33 mW |
| Standard-cell power at full load, own power check | 1.4's target at most 12.05 mW | 10.807 mW | 10.852 mW | 12.952 mW |
| Leakage at full load, own power check | 1.4's target at most 0.292 mW | 0.287 mW, 1,405 SLVT cells | 0.2917 mW, 1,435 SLVT cells | 0.446 mW, 2,820 SLVT cells |
| Idle standard-cell power | at most 15% of full load | 10.8% | 10.4% | 11.9% |
| Partial-load standard-cell power | at most 40% of full load | 36.8% | 36.6% | 38.1% |
| Flops behind clock gates | at least 90% | 99.5% | 99.5% | 99.5% |
| SLVT share of cells | at most 28% | 2.4% | 2.5% | 4.8% |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 1.16%, VSS 0.95% | VDD 0.82%, VSS 1.00% | VDD 0.90%, VSS 0.90% |
| Sustained rate, latency | 2.0 cycles per event, 10 cycles | 2.0, 9 | 2.0, 9 | 2.0, 9 |
| SRAM enable check, BIST on the final netlist, scan, four-state | pass | PASS | PASS (four-state reads 0x4345_5007) | PASS (0x4345_5006) |

The r28 and r29 figures are the sign-off command's for timing, power, IR, rate and latency, and the own scripts' for the rest; IR rests on the SRAM energy of the specification and is an estimate. Run r28 (`make GRADE=1200 signoff-grade SIGNOFF_FLAGS=--record`) ran in the working checkout, started at commit 6061dbb, and run r29 (`make signoff-grade SIGNOFF_FLAGS=--record`) in a clone of commit bdb927f; their rows of `runs/signoff.csv` stand in commits ce445cd and db0c959. The floor of the 1.06 GHz engine is a shared setting, and a rebuild of the grade after it changed (commit ce97ff7) gave r28's routed DEF byte for byte. Run r27, the 1.06 GHz engine with the 40 ps floor, also passed the sign-off command and every own check, and missed only the leakage target. The layouts of commit 198817d timed with the new derates fell to -89.1 ps (1.06 GHz) and -109.1 ps (1.2 GHz) at SS, every probe path 130.8 ps slower; the flow, which reads the derates from synthesis on, closed both new layouts. Leakage of the grade rose from 0.318 to 0.446 mW for the same reason, which the grade's power goal of 30.1 mW takes.

![Routed layout of cep_top_1200](doc/images/cep_top_1200_routed.png)

## Release 1.4

Release 1.4 cuts power on the function of 1.3 for a card that carries eight engines. Its function equals 1.3's at every port, and `ID` reads 0x4345_5005. The outline, floorplan, pins, clocks, modes and locked limits are 1.3's, and the testbench and the case data of the full-load, partial-load and idle runs are locked at 1.3's, so the workload that power is measured on did not move. The specification describes it in section Release 1.4: power recovery, and the review table in rows I1 to I5.

- `make power-breakdown` splits standard-cell power of a routed layout into clock buffers, explicit and inferred clock gates, clock wires, register clock pins, register data, logic and leakage, by unit and for each run, with leakage by threshold voltage and the open share of every gate. On 1.3 it showed the queue gates open in every full-load cycle and feeding 352 inferred gates a node, the state gates feeding 256 row gates each, and SLVT holding 40% of the leakage.
- The bucket state of each node has a gate for each group of 16 rows below its state gate, and each queue store entry and the head have their own gate below the queue gate, each opening in exactly the cycles in which 1.3 writes below it. No reset term enters them.
- `make release-equiv` proves 1.3's release RTL, with its revision ties set to 1.4's, and 1.4's RTL against 1.4's synthesized netlist, every point decided, so both RTLs agree at every output and macro pin. It replaces `make fold-equiv`.
- The post-route ECO repairs setup to one margin of 40 ps, derived in the specification, then raises the threshold of data cells where every path keeps that margin, and mends hold with delay cells on OpenROAD's timer, which reads the port budgets as the sign-off does. The worst-path report and the metal stage's timing use the same timer.
- The clock tree is planned from the gate structure (specification, sections Clock tree plan and Clock tree attempts): root gates at the clock entry, RVT buffers below an LVT root, every clock gate on RVT, and leaves that aim at 70 ps at SS. Of five attempts, this one gave the lowest clock power: 628 buffers where r22's tree had 891, and lines 1a and 1d of the breakdown 9.2% lower at full load and 12.4% lower at partial load. Its mean insertion of 399.9 ps misses the goal of 1.3's 344.4 ps (below).
- Each of the nine units that run on the free-running clock has a spare flop of its own, fixed beside its free-running registers by the spare stage, and the spare check holds each to the cluster pitch of 19.872 um. The spares are renewed on the new base, and the metal trial flips revision bit 7, which no release reaches, so 1.4's trial reads 0x4345_5085.

| Power target of 1.4 | Limit | Release 1.3 (r20, r21) | Release 1.4 (r23, r24) |
|---|---|---|---|
| Standard-cell power at full load, own power check | at most 12.05 mW (10% below 1.3) | 13.39 mW | 10.81 mW (-19.3%) |
| Total power at full load, sign-off (`[[goal]]` on `power_mw`) | at most 26.6 mW | 27.96 mW | 25.28 mW |
| Leakage at full load, own power check | at most 0.292 mW (25% below 1.3) | 0.390 mW, 2,075 SLVT cells | 0.287 mW (-26.4%), 1,405 SLVT cells |

The leakage target holds with 5 uW to spare. With the new tree, timing repair left 3,511 SLVT cells and 25.2 ps of setup at route, where r22's left 2,693 and 42.1 ps, and the ECO's threshold recovery, which keeps every path at 40 ps, brought them down to 1,405 where r22 reached 1,171 (2,697 steps refused against 2,077).

### Rebuilding earlier releases

The main testbench and the case data of the full-load, partial-load and idle runs are locked after 1.3, so an earlier release's testbench may differ from the lock, and its sign-off would fail the lock check. Rebuild an earlier release from a clean clone of its release commit outside the project folder, with `build/` an empty link, by `make signoff SIGNOFF_FLAGS=--release` (or plain `make signoff`). The sign-off then marks the lock check as not applicable and judges the release against `signoff/cep_top.limits.toml` of that commit, the limits of its own time.

| Release | Commit | Builds | Run |
|---|---|---|---|
| 1.5 | not released | the 1.06 GHz engine (0x07) and the 1.2 GHz grade (0x06) | release run not yet made; the record runs are r29 and r28 |
| 1.4 | b19bdd4 | 1.4 | r24: SIGNOFF PASS, every own check passed, 182 minutes on a shared machine |
| 1.3 | 6177413 | 1.3 | r21: SIGNOFF PASS, every own check passed, 39 minutes |
| 1.2 with 1.1 | b0b3a71 (or ad99f8a) | 1.1 from the RTL, then 1.2 in metal | r19: SIGNOFF PASS for both, every own check passed, 58 minutes |
| 1.1 | 71efde6 | 1.1 | r16 |
| 1.0 | 2169c4b | 1.0 | r13 |

## Release 1.3

Release 1.3 folded the input-stall flag of 1.2 into the RTL, the model and the testbench on a new base layout (`ID` 0x4345_5004), with the spares renewed, a free-running spare flop beside every unit on the free-running clock, and a metal trial on the new base (runs r20 and r21, rows H1 to H4).

## Release 1.2

Release 1.2 made `STATUS.STALLED` in metal alone on the 1.1 base layers (`ID` 0x4345_5003): a patch of the RTL, model and testbench, mapped by hand onto eight spares, proved equal to the patched RTL and signed off with its own configuration (runs r17 and r18, rows G1 to G5). Its files stand in its release commit.

## Release 1.1

Release 1.1 keeps the function, the targets, the locked limits and the frozen outline of 1.0, and prepares the layout for a metal-only fix:

- 53 clusters of 15 spare cells (795 cells, 101.2 um2, 0.98% of the logic cell area) on a grid over the logic field and the bank channels, every input tied low, the spare flop and clock gate on nearby leaf clocks. No logic cell lies more than 25.6 um from a spare of each type. The plan is in the specification, section Spare cells.
- The low byte of `ID` is the layout revision, each bit driven by a tie cell with an unwired partner of the other kind beside it. 1.1 reads 0x4345_5002, where 1.0 read 0x4345_5001. This is the one RTL change (commit d9acaf6).
- A metal-only change stage (`make metal-eco`), its own sign-off configuration with the `frozen` check against the released layout, and a gate-level read of the revision (`make metal-trial`). The procedure is in the integration notes, section Metal-only fixes.
- `make signoff` now runs the equivalence proof from the RTL to the routed netlist (`make equiv`), the spare check, the floorplan check and a worst-path report.
- The timing-model sessions list every driver without parasitics and stop on one with a load or a wire, and the chip-level constraints take each corner's clock arrivals from that corner's own model session.
- Global routing gives M6 a reserve of 0.05 in place of 0.25, and the post-route ECO repairs setup up to 80 ps in place of 40 ps (run r14 gives the cause of each).

The three exit criteria of the specification held for release 1.3 in r21, and hold for 1.4 in r23 and r24:

1. Every target holds at sign-off: the sign-off command's SIGNOFF PASS and the own scripts for the power ratios, gated flops and SLVT share (table below).
2. The idle and partial-load ratios come from the routed netlist with the testbench's full-load, partial-load and idle activity (`make check-power`), and the SRAM enable check is clean (`make check-enables`).
3. The march BIST over all twelve banks, started from the AXI4-Lite port, passes on the routed netlist in both simulators (`make check-bist`).

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.
Power and IR drop are read over the full-load run's steady window.
Run records are in `runs/`.

| Target | Limit | Release 1.3 (r21) | Release 1.4 (r23, r24) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +82.7 ps | +39.8 ps |
| Hold, both modes, every corner | slack >= 0 | +2.9 ps (FF) | +5.00 ps (FF) |
| Idle standard-cell power | at most 15% of full load | 10.6% (1.43 of 13.39 mW) | 10.8% (1.17 of 10.81 mW) |
| Partial-load standard-cell power | at most 40% of full load | 34.3% (4.60 of 13.39 mW) | 36.8% (3.98 of 10.81 mW) |
| Flops behind clock gates | at least 90% | 99.6% | 99.5% |
| SLVT share of cells | at most 28% | 3.6% | 2.4% |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.85%, VSS 0.87% | VDD 1.16%, VSS 0.95% (estimate, SRAM energy from the specification) |
| Die area | at most 33,844 um2 | 33,844 um2 (216.864 x 156.060 um) | the same |
| Sustained rate | at most 2.0 cycles per event | 2.0 | 2.0 |
| Event-to-match latency | at most 10 cycles | 9 | 9 |
| SRAM enable check | no enable without an access | clean | clean |
| March BIST on the final netlist | passes | PASS | PASS |
| Scan shift through eight chains | passes | PASS | PASS, 1,885 or 1,886 flops a chain |
| Four-state run after reset | no unknown control output | PASS | PASS |

The 1.4 figures come from the record run r23 (commit 8ae32ae) and the release run r24 (commit b19bdd4), which gave the same: the sign-off command's for timing, IR, die area, rate and latency, and the own scripts' for the rest. The 1.3 figures are r21's (commit 6177413). Run r23's record gives the cause of each figure that moved by more than 2% against r22, the first record run of 1.4: the clock tree took the standard-cell power from 11.12 to 10.81 mW, idle from 1.31 to 1.17 mW and partial load from 4.13 to 3.98 mW; repair left more SLVT cells for the ECO's recovery, so leakage rose from 0.271 to 0.287 mW; setup sits at the ECO's 40 ps margin.

Total power at the slow corner over the full-load window is 25.28 mW, of which the SRAMs take 14.77 mW (r23).
The layout has 62,160 cells without fill at 58.2% utilization, 10,203 um2 of standard cells.
The clock tree of `clk` has 628 buffers (53 on the ungated trunk) and a mean insertion delay of 399.9 ps at the flops at the slow corner, with a spread of 55.9 ps (r23, `make clock-report`; r22: 891, 397.6 ps and 63.9 ps; 1.3: 394, 344.4 ps and 46.6 ps).

### From the RTL to the routed netlist

| Link | Proof | Points | Run |
|---|---|---|---|
| RTL to synthesized netlist, each grade | `make equiv`, first job | 1,371 of 1,371 compare points, none open | r29, r28 |
| Synthesized to routed netlist, each grade | `make equiv`, second job | 35,007 of 35,007 compare points, none open; 115 registers unpaired, exactly the 62 spare flops and 53 spare clock gates | r29, r28 |
| Synthesized to routed netlist, each grade | sign-off `equiv` check | 15,096 of 15,096 register next states, 171 outputs, 900 macro inputs | r29, r28 |
| RTL to routed netlist | sign-off `rtl` check | 171 of 171 outputs proved, and 14,940 (1.06 GHz) and 14,956 (1.2 GHz) of 15,096 register next states; the rest left to 64 random runs of 20,000 cycles with no difference | r29, r28 |
| 1.3's release RTL to 1.4's synthesized netlist | `make release-equiv`, first proof | 1,155 of 1,155 compare points, none open | r23 |
| 1.4's release RTL, ties at 0x06, to the 1.2 GHz grade's synthesized netlist of 198817d | `make GRADE=1200 release-equiv`, first proof | 1,371 of 1,371 compare points, none open | r26 |

The interface mends of 1.5 change the function at the ports, so the proof against 1.4's RTL holds up to commit 198817d and `make signoff` no longer runs it.
Both links are proved with every point decided, in functional mode (`scan_en` and `test_mode` low) with the scan outputs left out.
The points that the `rtl` check leaves to random runs (150 in 1.1, 137 in 1.3, 146 in r22 and 151 in r23 of 1.4, 156 and 140 in r29 and r28) are key-hash bits in the queues, whose XOR terms synthesis regroups; the first job of `make equiv` proves them against the RTL, and the second and the sign-off's `equiv` check carry them to the routed netlist.

### Metal-only change

From 1.4 on, the metal-only stage's trial flips revision bit 7, which no release reaches, so each layout's trial reads its revision with bit 7 set (`make metal-trial`, review row I4): 0x4345_5087 on the 1.06 GHz engine of 1.5, 0x4345_5086 on the 1.2 GHz grade and 0x4345_5085 on 1.4. The stage times hold and setup before and after with OpenROAD's timer, one mode at one corner a session. On the layouts of 1.5 in runs r27, r28 and r29 and on 1.4's (r23, r24) the trial routed one net again, left every cell unchanged, passed its sign-off with the frozen check and the spare check, and read its value from the changed netlist, where the unchanged netlist failed that read.
On 1.3's layout (r20) the trial moved revision bit 0, routed one net again, left every cell, pin, supply wire and untouched net unchanged, and `signoff/cep_top_metal.toml` passed its frozen check.
Release 1.2 was the first real metal-only change (runs r17 and r18): 21 nets routed again on the 1.1 layout; a picture stands in `doc/images/cep_top_1_2_change.png`.

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings hold.
Commit c1a2382 changed the RTL to fix a purge stall (design review row F1, run r09), commit d9acaf6 added the revision ties (row E3), commit 03b9639 folded in the input-stall flag of 1.2 with revision 0x04 (rows H1 to H4), the 1.4 RTL (commits 02e7d24 to 76011c9) adds the row-group, entry and head gates with revision 0x05 (rows I1 to I5), and commit 40b733a makes the four interface mends of 1.5 (rows K1 to K4), with revision 0x07 for the 1.06 GHz engine in commit 0a8b8b9.
Closed in 1.4 (r23, r24): the three power targets; the power breakdown of 1.3 and 1.4; the release proof; the ECO's one setup margin with threshold recovery after it; hold mended, reported and read by the metal stage on the timer that reads the port budgets as the sign-off does; a spare flop of its own beside each unit on the free-running clock, with CI stopping on the spare check again; the clock tree planned and built in five attempts, with lower clock power than r22's; the worst-path report, the views, the IR maps and the bit-7 metal trial on the 1.4 layout; a release run from a clean clone.
Closed in 1.5 so far: the grade's limits, configuration, design file, constraints and settings; the revision as a define of each design file; every own script at the period of its build's design file; the trial at 833 ps read by class (r25); the four interface mends, each with a test in the project's testbench that fails on the RTL before the mend (the `config_reset`, `backpressure` and `registers` runs, the four-state run, and the locked testbench's check of the readies), and with a release fault that takes it back; the SRAM's corner derates, derived from the kit and applied in both modes of both grades; new layouts of both grades with SIGNOFF PASS, the power goals met, and every own check on their layouts, the views, IR maps, spare check and metal trial included, but for the grade's `eco-corners` below (r28, r29); 1.4's leakage target on the 1.06 GHz engine, with the ECO's setup floor at 25 ps (r29, after r27 missed it at 40 ps); release faults of the grade's own; CI with the grade through placement; a read of every register after a configuration reset that follows a write of every writable bit and of HASH_SEED with zeros, in the `registers` run, with the release fault `predicate_no_reset` (row K6); `make signoff` in a clean checkout, which makes `build/` and signs off the grades one after the other (row K7, run r30).

Still open in 1.5:

- `make GRADE=1200 eco-corners` fails in r28: the router's timer, on the ECO's database with its own extraction, reads shift-mode hold at FF of -3.1 ps from `m_axis_match_tready` into `u_stats.match_step`, -1.9 ps on a scan input of node 3 and -1.2 ps from `s_axil_wdata[18]`, where the sign-off reads at least +5.008 ps in every mode and corner and the ECO's hold repair, on OpenROAD's timer, read at least +5.0 ps. It is listed in `signoff/pending`. The same gap on port paths is review row I5's.
- The 1.2 GHz grade meets setup by +2.0 ps at sign-off, below its ECO margin of 20 ps: every one of its 400 worst setup ends is a bank read of the probe, which sizing no longer shortens. A rebuild of the same sources gives the same layout, but a change that slows a probe path needs closure work (placement of the bucket-state rows nearer the banks, or an earlier bank clock).
- The 1.06 GHz engine meets 1.4's leakage target of 0.292 mW with 0.3 uW to spare (0.2917 mW in r29), so a change that puts more paths at the ECO's floor can miss it again.
- Every timing figure on a path through a bank rests on the SRAM's typical view with derates from the kit's flop ratios, and is an estimate. Hold at SS into the banks keeps 73.2 and 79.6 ps, more than the 57.5 ps that the flops' largest SS hold ratio would add to the bank's check.
- The release run of both grades from a clean clone (`make signoff SIGNOFF_FLAGS=--release`) is not yet made, so 1.5 is not released, and its release faults (`predicate_no_reset` among them) have not run in a release run; `predicate_no_reset` was seen to fail the bench in a copy of the project (run r30's record). Run r30 made plain `make signoff` in a clean clone of commit 2b5357f: both grades SIGNOFF PASS, every own check PASS but the grade's `eco-corners`, so the command exits non-zero. The listed miss above keeps a release run open until it is closed.
- The locked testbench steps its clock in whole picoseconds, so every simulation of the grade runs `clk` at 832 ps, not 833 ps; the sign-off accepts that within 1%, and the power figures are for the 0.12% faster clock.
- The enable check's run on the RTL reads the RTL without the design file's defines, so it simulates revision 0x05; that run reads no `ID`.
- The grade's clock tree keeps 1.4's plan; no shorter tree was tried.
- A configuration port closed by the drain before a clear stays closed for as long as the match sink holds `m_axis_match_tready` low, so a read of STATUS waits with it (interface, Configuration registers).
- The release proof against 1.4 and the check of 1.4's routed DEF hold up to commit 198817d; the mends change the function at the ports, so no proof relates 1.5's RTL to 1.4's.

Still open from 1.4:

- The clock tree misses its insertion goal: the mean insertion at SS is 399.9 ps in r23 and 404.1 ps in r29 against 1.3's 344.4 ps (spread 55.9 and 59.8 ps against 46.6 ps). Its longest branch runs from the queue gates at the clock entry along a 120 um wire to the entry and head gates, whose subtrees span each node's column, and every other branch is padded to it. Moving the leaf gates to their loads and LVT on the upper levels were tried and made it worse; moving the queue gates into the nodes or grouping the entries' flops was not tried (specification, section Clock tree attempts).
- The new tree needed 111 hold delay cells in the ECO where r22's needed 7 (52 in r29).
- A queue store entry is still written in every cycle in which a push is possible, and no push went to the store in any power window; gating the write with the push closed timing but left the release proof without a relation between the registers.
- The release proof shows that every register is written in exactly 1.3's cycles, not that a gate stays closed when none of its registers is written; the breakdown's open share of each gate is the only check of that.
- The partial-load ratio is 36.8% of a 40% limit and idle 10.8% of 15%, since the gates cut full load more than the ungated trunk and leakage, which dominate those runs.
- The mutant bars pass with no margin on the all-modules draw (26 of 30 against 26) and 15 of 20 against 14 on control logic; a later RTL change may need the pending list for them. The survivors are listed in the specification, section Release 1.4, Mutants.
- The post-route ECO stage and the metal stage's timing spend most of the flow's time in OpenROAD sessions, two at a time, and CI takes 45 minutes against the 20 that it aims at (commit f335f9e, with the machine to itself).
- The own IR maps and the sign-off's IR solver build different meshes, so their figures differ (integration notes, section IR drop).
- The core-reset, configuration-reset and time-wrap runs withdraw an offered beat at a core reset, as a source that shares the block's reset would; the bench's other one-cycle offers are the stated probes.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- A release proof against a wrong revision ends undecided after its 30-minute budget (exit 2) rather than failing at once.
- The sign-off command refuses `--release` with `--record`, so a release run compares its figures with `runs/signoff.csv` as the record run r23 wrote it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow to the routed layout, the floorplan check of the placed layout, the equivalence proof from the RTL to the routed netlist, the spare check and the early sign-off on the placed DEF.
It then runs the metal-only trial's stage on the routed layout and reads the trial's `ID` from its netlist; the trial's sign-off, the netlist runs, the power breakdown, views and IR maps are left to `make signoff`.
Last, it takes the 1.2 GHz grade through placement (`make ci-grade`): synthesis at 833 ps, the floorplan check, the proof of the placed netlist against the RTL and the early sign-off; the grade's routed checks and metal trial are left to `make signoff`.
The post-route ECO and the metal stage time hold in OpenROAD sessions, two at a time, which take most of the flow's time. `.ci/run` from a clean checkout with an empty `HOME` and `build/` an empty link took 80 minutes on this machine at commit 7d04c60 and passed, with both grades' layouts and then the grade's record run sharing its cores, and CI of commit 198817d took 67 minutes. `.ci/run` from a clone of commit bdb927f with an empty `HOME` and `build/` an empty link passed in 46 minutes, sharing the machine with run r29 and a rebuild of the grade, from a clone of commit 2b5357f in 45 minutes, sharing it with run r30, and from a clone of commit f335f9e, the last commit that changes what CI runs, in 45 minutes with the machine to itself. The spare check stops CI again when it fails.

| Target | What it does |
|---|---|
| `make synth`, `place`, `route`, `final` | Flow stages, each saving a database under `build/flow/`; with `GRADE=1200`, those of the 1.2 GHz grade under `build/flow_1200/` (every target below takes `GRADE` too) |
| `make image` | Layout pictures of the placed and the routed design |
| `make clock-report` | Skew and insertion delay of each clock |
| `make checks` | Own checks on the routed netlist: BIST, scan, enables, power, shares |
| `make power-breakdown` | Standard-cell power of the full-load, partial-load and idle runs by line and unit, leakage by threshold voltage, and the open share of every clock gate, after `make check-power` |
| `make check-spares` | Spare clusters, their ties and clocks, each unit's own free-running spare flop within the cluster pitch, the largest distance to each spare type, and the revision pairs |
| `make worst-paths` | Ten worst setup paths at SS in `func` and worst hold paths at FF in `func` and `shift`, with clock arrivals, timed by OpenROAD's timer as the sign-off times them |
| `make setup-classes` | The 400 worst setup ends at SS by class (probe, bank inputs, bucket-state loop, `m_axis_match_tready`, ports, root-gate enables, other gating checks, queue and egress), with skew, derates, logic depth, wire delay and distance |
| `make def-unchanged` | Checksum of the 1.06 GHz engine's routed DEF against release 1.4's; holds up to commit 198817d, and `make signoff` no longer runs it |
| `make four-state` | Four-state run after reset, with `s_axil_aresetn` unknown between configuration edges and every AXI4-Lite handshake checked against the clear sequence |
| `make views`, `make ir-maps` | Hand-off views (GDS, LEF abstract, Liberty model of each corner, netlists, SPEF, SDC of both modes, chip-level port constraints with their check, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make eco-corners` | Slack of the post-route ECO's layout at each corner alone |
| `make signoff` | Whole sign-off of both grades, one after the other: for each, the layout to GDS, the sign-off command, every own check, the views and the IR maps, then the metal trial, with summaries in `build/signoff/summary.txt` and `build/signoff_1200/summary.txt`; `make signoff-grade GRADE=...` signs off one grade; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv` | Equivalence of the RTL with the synthesized netlist, and of that with the routed netlist |
| `make release-equiv` | Equivalence of 1.4's RTL, from its release commit b19bdd4 with its revision ties set to the grade's, and of today's RTL with today's synthesized netlist; holds up to commit 198817d, and `make signoff` no longer runs it |
| `make netlist-bench` | The main bench's `registers` run (`registers_1200` for the grade) on the routed netlist |
| `make early`, `check-floorplan` | Early sign-off and floorplan check of the placed layout |
| `make metal-eco METAL_EDITS=...`, `metal-signoff`, `metal-sim`, `metal-trial` | Metal-only change of the routed layout, its sign-off against the start, and the revision read in simulation |

`make all` rebuilds every result from the committed files.
Case files are regenerated with `python3 tests/cases/generate.py`, and the constraints of both grades with `python3 constraints/grades.py`.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes, views and pin order (`doc/cep_top_pins.csv`, written by `scripts/pin_order.py`)
- `runs/README.rst`: the run table and its records
