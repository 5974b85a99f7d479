# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 62,000 cells after layout. A second speed grade, `cep_top_1200`, is a layout of its own at 1.2 GHz from the same RTL, testbench and case data, with the same outline, pins and banks.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.5 is in progress. Its 1.2 GHz grade `cep_top_1200` is signed off by the record run r26 (SIGNOFF PASS at 833 ps, started at commit 7d04c60), and the release run of both grades from a clean clone is not yet made. Release 1.4, the 1.06 GHz engine, stays signed off by its release run r24 (commit b19bdd4).**
The project at commit 1798bbc rebuilt the 1.06 GHz engine's routed DEF byte for byte (`make def-unchanged`), and later commits leave the flow's inputs as they are, so the 1.06 GHz layout is still release 1.4's.
Release 1.3 is signed off by its release run r21 (commit 6177413).

| Grade | `clk` | `cfg_clk` | Event, match, AXI4-Lite outside | Revision | Power goal | Signed off by |
|---|---|---|---|---|---|---|
| `cep_top`, 1.06 GHz | 943 ps | 1886 ps (530 MHz) | 380, 420, 900 ps | 0x05 | at most 26.6 mW | release run r24 (1.4) |
| `cep_top_1200`, 1.2 GHz | 833 ps | 1666 ps (600 MHz) | 336, 372, 796 ps | 0x06 | at most 30.1 mW | record run r26; no release run yet |

## Release 1.5: the 1.2 GHz grade

Release 1.5 adds a faster speed grade for a card whose stream switch runs at 1.2 GHz, built as its own layout from the RTL, testbench and case data of 1.4, with 1.4's outline, pins, pin order and bank placement, so that the card takes either grade into the same engine slot. The specification describes it in section Release 1.5: the 1.2 GHz grade, and the review table in rows J1 to J5.

- `make GRADE=1200 ...` builds the grade, with its own design file (`design_1200.json`, `clk` at 0.833 ns and `CEP_REVISION` 8'h06), sign-off configuration (`signoff/cep_top_1200.toml`, which includes the locked `signoff/cep_top_1200.limits.toml`), constraints, flow settings (`flow/settings_1200.tcl`, read after the shared file) and build folders (`build/flow_1200`, `build/checks_1200`, `build/metal_1200`, `build/signoff_1200`).
- `constraints/grades.py` writes the constraints of both grades from one set of templates and checks that each outside delay keeps its 1.06 GHz share of the cycle, rounded up.
- The revision is a define of each design file, 0x05 where none is given, so the 1.06 GHz netlist is byte for byte 1.4's. The model, each grade's `registers` case, the four-state run and the metal trial take their expected ID from it.
- Every own script takes the period from the design file of its build and prints it, and the power check, breakdown and IR activity stop when the grade's constraints give another period.
- The trial (run r25: 1.4's RTL and flow with the grade's clocks and budgets alone, routed before the ECO) met 833 ps in every class of the 400 worst setup ends, +46.0 ps at worst on OpenROAD's timer, so the grade keeps 1.4's clock tree, placement and RTL. `make setup-classes` gives that reading for any layout.
- The grade's ECO repairs setup to 20 ps, the record's window of 2% of 833 ps and a few picoseconds for the flow's extraction, then raises thresholds as in 1.4 and mends hold to 5 ps.

| Target at the grade | Limit | 1.06 GHz, release 1.4 (r23) | 1.2 GHz (r26) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +39.8 ps | +21.7 ps (bank read of node 3 to egress) |
| Hold, both modes, every corner | slack >= 0 | +5.00 ps (FF) | +5.08 ps (FF) |
| Total power at full load, sign-off | at most 26.6 and 30.1 mW | 25.28 mW | 29.15 mW, of which the SRAMs 16.74 mW |
| Standard-cell power at full load, own power check | | 10.807 mW | 12.764 mW |
| Idle standard-cell power | at most 15% of full load | 10.8% | 10.6% (1.354 mW) |
| Partial-load standard-cell power | at most 40% of full load | 36.8% | 37.2% (4.746 mW) |
| Leakage at full load, own power check | 1.4's target 0.292 mW | 0.287 mW, 1,405 SLVT cells | 0.318 mW, 1,515 SLVT cells |
| Flops behind clock gates | at least 90% | 99.5% | 99.5% |
| SLVT share of cells | at most 28% | 2.4% | 2.6% |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 1.16%, VSS 0.95% | VDD 0.83%, VSS 0.94% (estimate, SRAM energy 1.886 pJ an access) |
| Sustained rate, latency | 2.0 cycles per event, 10 cycles | 2.0, 9 | 2.0, 9 |
| SRAM enable check, BIST on the final netlist, scan, four-state | pass | PASS | PASS (four-state reads 0x4345_5006) |

The r26 figures are the sign-off command's for timing, power, IR, rate and latency, and the own scripts' for the rest. Run r26 (`make GRADE=1200 signoff-grade SIGNOFF_FLAGS=--record`) ran in the working checkout, started at commit 7d04c60 with documentation edits not yet committed, and wrote the grade's rows of `runs/signoff.csv` (commit 9189e9d). Its own checks passed but for the power breakdown, which failed because the locked testbench steps its clock in whole picoseconds and runs 833 ps as 832 ps; commit 402c612 holds the breakdown to the design file's period within 0.5%, and run again on r26's layout it passed. Leakage at the grade is 31 uW above 1.4's, with 110 SLVT cells more, because the ECO keeps every end at 20 ps of an 833 ps cycle where 1.4 keeps 40 ps of 943 ps. The tree has 728 buffers and a mean insertion of 399.7 ps at SS with a spread of 52.6 ps.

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
| 1.5 | not released | 1.4's 1.06 GHz layout and the 1.2 GHz grade | release run not yet made; the grade's record run is r26 |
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
| 1.3's release RTL to 1.4's synthesized netlist | `make release-equiv`, first proof | 1,155 of 1,155 compare points, none open | r23 |
| 1.4's release RTL, ties at 0x06, to the 1.2 GHz grade's synthesized netlist | `make GRADE=1200 release-equiv`, first proof | 1,371 of 1,371 compare points, none open | r26 |
| RTL to the grade's routed netlist | `make GRADE=1200 equiv`, both jobs | 1,371 and 35,007 compare points, none open; 115 unpaired, exactly the spares | r26 |
| RTL to the grade's routed netlist | sign-off `rtl` check | 134 of 46,335 compare points left to random runs of 20,000 cycles with no difference, the rest proved | r26 |
| RTL to synthesized netlist | `make release-equiv`, second proof, and `make equiv`, first job | 1,371 of 1,371 compare points, none open | r23 |
| Synthesized to routed netlist | `make equiv`, second job | 35,007 of 35,007 compare points, none open; 115 registers unpaired, exactly the 62 spare flops and 53 spare clock gates | r23 |
| Synthesized to routed netlist | sign-off `equiv` check | 15,096 of 15,096 register next states, 171 outputs, 900 macro inputs | r23 |
| RTL to routed netlist | sign-off `rtl` check | 171 of 171 outputs and 14,945 of 15,096 register next states proved; 151 left to 64 random runs of 20,000 cycles with no difference | r23 |

Both links are proved with every point decided, in functional mode (`scan_en` and `test_mode` low) with the scan outputs left out.
The points that the `rtl` check leaves to random runs (150 in 1.1, 137 in 1.3, 146 in r22 and 151 in r23 of 1.4) are key-hash bits in the queues, whose XOR terms synthesis regroups; the first job of `make equiv` proves them against the RTL, and the second and the sign-off's `equiv` check carry them to the routed netlist.

### Metal-only change

From 1.4 on, the metal-only stage's trial flips revision bit 7, which no release reaches, so 1.4's trial reads 0x4345_5085 where the release reads 0x4345_5005 (`make metal-trial`, review row I4). The stage times hold and setup before and after with OpenROAD's timer, one mode at one corner a session. On 1.4's layout (r23, r24) the trial routed one net again, left every cell unchanged, passed its sign-off with the frozen check and the spare check, and read 0x4345_5085 from the changed netlist, where the unchanged netlist failed that read.
On 1.3's layout (r20) the trial moved revision bit 0, routed one net again, left every cell, pin, supply wire and untouched net unchanged, and `signoff/cep_top_metal.toml` passed its frozen check.
Release 1.2 was the first real metal-only change (runs r17 and r18): 21 nets routed again on the 1.1 layout; a picture stands in `doc/images/cep_top_1_2_change.png`.

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings hold.
Commit c1a2382 changed the RTL to fix a purge stall (design review row F1, run r09), commit d9acaf6 added the revision ties (row E3), commit 03b9639 folded in the input-stall flag of 1.2 with revision 0x04 (rows H1 to H4), and the 1.4 RTL (commits 02e7d24 to 76011c9) adds the row-group, entry and head gates with revision 0x05 (rows I1 to I5).
Closed in 1.4 (r23, r24): the three power targets; the power breakdown of 1.3 and 1.4; the release proof; the ECO's one setup margin with threshold recovery after it; hold mended, reported and read by the metal stage on the timer that reads the port budgets as the sign-off does; a spare flop of its own beside each unit on the free-running clock, with CI stopping on the spare check again; the clock tree planned and built in five attempts, with lower clock power than r22's; the worst-path report, the views, the IR maps and the bit-7 metal trial on the 1.4 layout; a release run from a clean clone.
Closed in 1.5 so far: the grade's limits, configuration, design file, constraints and settings, with the 1.06 GHz engine's routed DEF unchanged; the revision as a define of each design file; every own script at the period of its build's design file; the trial at 833 ps read by class (r25); the grade's sign-off with SIGNOFF PASS and the power goal met, and every own check on its layout, the views, IR maps, spare check, release proof against 1.4 and metal trial included (r26); CI with the grade through placement.
`signoff/pending` is empty.

Still open in 1.5:

- The release run of both grades from a clean clone (`make signoff SIGNOFF_FLAGS=--release`) is not yet made, so 1.5 is not released. The grade's record run r26 ran in the working checkout, not a clean clone, and the 1.06 GHz engine's sign-off command ran only its lock, design, sdc, constrained, exceptions and slack checks in this release (PASS, setup +39.806 ps and hold +5.002 ps as in r23, with the shared configuration's new variables), since its routed DEF is r23's byte for byte.
- The grade's configuration lists no release faults of its own; the release faults of the own checks stand in the 1.06 GHz configuration.
- The locked testbench steps its clock in whole picoseconds, so every simulation of the grade runs `clk` at 832 ps, not 833 ps; the sign-off accepts that within 1%, and the power figures are for the 0.12% faster clock.
- The enable check's run on the RTL reads the RTL without the design file's defines, so for the grade it simulates revision 0x05; that run reads no `ID`.
- The grade's clock tree keeps 1.4's plan, with a mean insertion of 399.7 ps; no class needed a shorter one, and none was tried.
- A release proof against a wrong revision ends undecided after its 30-minute budget (exit 2) rather than failing at once.

Still open from 1.4:

- The clock tree misses its insertion goal: the mean insertion at SS is 399.9 ps against 1.3's 344.4 ps (spread 55.9 ps against 46.6 ps). Its longest branch runs from the queue gates at the clock entry along a 120 um wire to the entry and head gates, whose subtrees span each node's column, and every other branch is padded to it. Moving the leaf gates to their loads and LVT on the upper levels were tried and made it worse; moving the queue gates into the nodes or grouping the entries' flops was not tried (specification, section Clock tree attempts).
- The new tree needed 111 hold delay cells in the ECO where r22's needed 7, and leakage stands 5 uW under its target of 0.292 mW.
- A queue store entry is still written in every cycle in which a push is possible, and no push went to the store in any power window; gating the write with the push closed timing but left the release proof without a relation between the registers.
- The release proof shows that every register is written in exactly 1.3's cycles, not that a gate stays closed when none of its registers is written; the breakdown's open share of each gate is the only check of that.
- The partial-load ratio is 36.8% of a 40% limit and idle 10.8% of 15%, since the gates cut full load more than the ungated trunk and leakage, which dominate those runs.
- The mutant bars pass with no margin on the all-modules draw (26 of 30 against 26) and 15 of 20 against 14 on control logic; a later RTL change may need the pending list for them. The survivors are listed in the specification, section Release 1.4, Mutants.
- The post-route ECO stage and the metal stage's timing spend most of the flow's time in OpenROAD sessions, two at a time, and CI takes 66 to 97 minutes against the 20 that it aims at (80 minutes with the grade, on a shared machine).
- The own IR maps and the sign-off's IR solver build different meshes, so their figures differ (integration notes, section IR drop).
- The core-reset, configuration-reset and time-wrap runs withdraw an offered beat at a core reset, as a source that shares the block's reset would; the bench's other one-cycle offers are the stated probes.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- `make release-equiv` reads 1.4's sources from git history, so CI, whose checkout may lack that history, leaves it to `make signoff`.
- The sign-off command refuses `--release` with `--record`, so a release run compares its figures with `runs/signoff.csv` as the record run r23 wrote it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow to the routed layout, the floorplan check of the placed layout, the equivalence proof from the RTL to the routed netlist, the spare check and the early sign-off on the placed DEF.
It then runs the metal-only trial's stage on the routed layout and reads the trial's `ID` from its netlist; the trial's sign-off, the release proof, the netlist runs, the power breakdown, views and IR maps are left to `make signoff`.
Last, it takes the 1.2 GHz grade through placement (`make ci-grade`): synthesis at 833 ps, the floorplan check, the proof of the placed netlist against the RTL and the early sign-off; the grade's routed checks and metal trial are left to `make signoff`.
The post-route ECO and the metal stage time hold in OpenROAD sessions, two at a time, which take most of the flow's time. `.ci/run` from a clean checkout with an empty `HOME` and `build/` an empty link took 80 minutes on this machine at commit 7d04c60 and passed, with both grades' layouts and then the grade's record run sharing its cores; later commits change only documents, run records and the power breakdown, which CI does not run. The time of CI alone with the grade is not measured; without the grade it took 66 minutes (commit 80f6edf). The spare check stops CI again when it fails.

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
| `make def-unchanged` | Checksum of the 1.06 GHz engine's routed DEF against release 1.4's |
| `make four-state` | Four-state run after reset |
| `make views`, `make ir-maps` | Hand-off views (GDS, LEF abstract, Liberty model of each corner, netlists, SPEF, SDC of both modes, chip-level port constraints with their check, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make eco-corners` | Slack of the post-route ECO's layout at each corner alone |
| `make signoff` | Whole sign-off of both grades side by side: for each, the layout to GDS, the sign-off command, every own check, the views and the IR maps, then the metal trial, with summaries in `build/signoff/summary.txt` and `build/signoff_1200/summary.txt`; `make signoff-grade GRADE=...` signs off one grade; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv` | Equivalence of the RTL with the synthesized netlist, and of that with the routed netlist |
| `make release-equiv` | Equivalence of 1.4's RTL, from its release commit b19bdd4 with its revision ties set to the grade's, and of today's RTL with today's synthesized netlist |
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
