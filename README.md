# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 62,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.2, signed off.**
The release run r18 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit ad99f8a, with `build/` an empty link) rebuilt release 1.1 from the RTL and signed it off, then made release 1.2 in metal on that layout and signed it off: SIGNOFF PASS for both configurations with every release fault caught and nothing open, and every own check passed on both layouts.
Its figures equal those of the recorded run r17 in `runs/signoff.csv`.

## Release 1.2

Release 1.2 is the first functional change made on the base layers of 1.1, in metal alone.
`STATUS` bit 1 becomes STALLED, a sticky flag that records that the event source offered a beat which the block refused while matching was enabled, and `ID` reads 0x4345_5003.
The interface document defines the flag in section Input stall flag, and the specification describes the change in section Release 1.2: an input-stall flag in metal.

- The 1.1 RTL, model, testbench and scripts are unchanged, and `make final` still rebuilds the 1.1 layout byte for byte (r18's DEF and netlist equal r14's). The change is kept in `eco/` as patches to the RTL, the model and the testbench, which make applies to a copy in `build/eco/sources`.
- Synthesis of the patched copy gives the change's reference netlist. The equivalence script lists what it adds against 1.1's netlist (one register, `u_cfg.stalled`, whose cone reads the event port's valid and ready, the core copy of `CTRL.ENABLE`, the core reset and the counter-clear pair), and the edit list `eco/stalled.edits` maps it by hand onto eight spares of clusters 36 and 51.
- The flag's spare flop moves its clock pin to the free-running leaf of `enable_seen`, since every spare flop near the configuration unit sits on a gated leaf; it joins chain 4 between two flops of that leaf, so chain 4 holds 1,886 flops. Its D takes the true next value and a spare inverter restores its output. The metal stage times every register on both leaves before and after.
- `make equiv` proves the patched RTL equal to the reference netlist (1,155 points) and that netlist equal to the changed routed netlist (37,902 points), with every point decided. The equivalence script, the scan check, the spare check and the floorplan check read the change's list of used spares `eco/stalled.spares`.
- The change has its own sign-off configuration, `signoff/cep_top_1_2.toml`, with the patched RTL, testbench and reference netlist, a `frozen` table that keeps `base_layers`, `pins`, `pin_order` and `outline` against the 1.1 routed database, the locked limits as its targets, and two release faults: the flag's flop left on its gated leaf (caught by `make eco-equiv`) and taken off its chain (caught by `make check-scan`). The settings that both configurations share stand in `signoff/cep_top.setup.toml`.
- `make signoff` signs off 1.1 and then 1.2, each with the sign-off command and every own check; the hand-off views of 1.2 land in `build/eco/views/`.
- The worst-path report now reads the wires before the constraints, as the sign-off does, and times gate inputs that carry one signal one by one. This traced the 1.4 ps by which 1.1's event-port hold differed from the sign-off's (its reference register was picked without wires), and the report now reads 1.1's setup +77.6 ps and hold +4.5 ps against the sign-off's +77.7 and +4.4 ps.

Rebuild each release from a clean clone with `build/` an empty folder or link, by `make signoff SIGNOFF_FLAGS=--release`: 1.2 and 1.1 together from commit ad99f8a or later (55 minutes on 15 cores in r18), 1.1 alone from its release commit 71efde6 (run r16, 26 minutes), and 1.0 from commit 2169c4b (run r13).

## Release 1.1

Release 1.1 keeps the function, the targets, the locked limits and the frozen outline of 1.0, and prepares the layout for a metal-only fix:

- 53 clusters of 15 spare cells (795 cells, 101.2 um2, 0.98% of the logic cell area) on a grid over the logic field and the bank channels, every input tied low, the spare flop and clock gate on nearby leaf clocks. No logic cell lies more than 25.6 um from a spare of each type. The plan is in the specification, section Spare cells.
- The low byte of `ID` is the layout revision, each bit driven by a tie cell with an unwired partner of the other kind beside it. 1.1 reads 0x4345_5002, where 1.0 read 0x4345_5001. This is the one RTL change (commit d9acaf6).
- A metal-only change stage (`make metal-eco`), its own sign-off configuration with the `frozen` check against the released layout, and a gate-level read of the revision (`make metal-trial`). The procedure is in the integration notes, section Metal-only fixes.
- `make signoff` now runs the equivalence proof from the RTL to the routed netlist (`make equiv`), the spare check, the floorplan check and a worst-path report.
- The timing-model sessions list every driver without parasitics and stop on one with a load or a wire, and the chip-level constraints take each corner's clock arrivals from that corner's own model session.
- Global routing gives M6 a reserve of 0.05 in place of 0.25, and the post-route ECO repairs setup up to 80 ps in place of 40 ps (run r14 gives the cause of each).

The three exit criteria of the specification hold for both releases in r18:

1. Every target holds at sign-off: the sign-off command's SIGNOFF PASS and the own scripts for the power ratios, gated flops and SLVT share (table below).
2. The idle and partial-load ratios come from the routed netlist with the testbench's full-load, partial-load and idle activity (`make check-power`), and the SRAM enable check is clean (`make check-enables`).
3. The march BIST over all twelve banks, started from the AXI4-Lite port, passes on the routed netlist in both simulators (`make check-bist`).

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.
Power and IR drop are read over the full-load run's steady window.
Run records are in `runs/`.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +77.7 ps | +77.7 ps |
| Hold, both modes, every corner | slack >= 0 | +4.4 ps (FF) | +3.9 ps (FF) |
| Idle standard-cell power | at most 15% of full load | 10.2% (1.44 of 14.01 mW) | 10.3% (1.44 of 14.02 mW) |
| Partial-load standard-cell power | at most 40% of full load | 33.8% (4.73 of 14.01 mW) | 33.8% (4.74 of 14.02 mW) |
| Flops behind clock gates | at least 90% | 99.6% | 99.6% |
| SLVT share of cells | at most 28% | 2.9% | 2.9% |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.89%, VSS 0.92% (estimate, SRAM energy from the specification) | VDD 0.89%, VSS 0.92% |
| Die area | at most 33,844 um2 | 33,844 um2 (216.864 x 156.060 um) | the same |
| Sustained rate | at most 2.0 cycles per event | 2.0 | 2.0 |
| Event-to-match latency | at most 10 cycles | 9 | 9 |
| SRAM enable check | no enable without an access | clean, traces equal to the RTL's | clean |
| March BIST on the final netlist | passes | PASS | PASS |
| Scan shift through eight chains | passes | PASS, 1,885 or 1,886 flops a chain | PASS, chain 4 now 1,886 |
| Four-state run after reset | no unknown control output | PASS | PASS |

Every figure comes from the release run r18 (commit ad99f8a): the sign-off command's for timing, IR, die area, rate and latency, and the own scripts' for the rest.

Total power at the slow corner over the full-load window is 28.55 mW in both releases, of which the SRAMs take 14.77 mW (r18).
The spares and revision partners add 803 cells, 101.6 um2, 0.014 mW at full load and 0.002 mW of leakage; against release 1.0 (r11 and r13) the layout has 839 cells and 111 um2 more, and 0.10 mW less full-load standard-cell power, since setup repair chose fewer SLVT cells (run r14).
The clock tree of `clk` has a mean insertion delay of 346.9 ps at the flops at the slow corner, with a spread of 43.4 ps, in both releases (r18, `make clock-report` and `make eco-clock-report`).

### From the RTL to the routed netlist

| Link | Proof | Points | Run |
|---|---|---|---|
| RTL to synthesized netlist | `make equiv`, first job | 1,155 of 1,155 compare points, none open | r16 |
| Synthesized to routed netlist | `make equiv`, second job | 37,957 of 37,957 compare points, none open; 106 registers unpaired, exactly the 53 spare flops and 53 spare clock gates | r16, r18 |
| Synthesized to routed netlist | sign-off `equiv` check | 15,095 of 15,095 register next states, 171 outputs, 900 macro inputs | r16 |
| RTL to routed netlist | sign-off `rtl` check | 46,182 of 46,332 compare points proved; 150 left to 20,000-cycle random runs with no difference | r16 |
| 1.2: patched RTL to reference netlist | `make eco-equiv`, first job | 1,155 of 1,155 compare points, none open | r18 |
| 1.2: reference to changed routed netlist | `make eco-equiv`, second job, clock gates as enables | 37,902 of 37,902 compare points, none open; `spare_c36_sdf` paired as `u_cfg.stalled` | r18 |
| 1.2: patched RTL to changed routed netlist | sign-off `rtl` check | 46,190 of 46,335 compare points proved; 145 left to random runs with no difference | r18 |

Both links are proved with every point decided, in functional mode (`scan_en` and `test_mode` low) with the scan outputs left out.
The 150 points that the `rtl` check leaves to random runs are bits 64 to 87 of `head_q` and `store[0]` to `store[6]` in node 1's queue, the key-hash bits whose XOR terms synthesis regroups; the first job of `make equiv` proves them against the RTL, and the second and the sign-off's `equiv` check carry them to the routed netlist.

### Metal-only change

Release 1.2 is the first real metal-only change (run r18): 21 nets routed again, every cell, pin, supply wire and untouched net unchanged, and the sign-off's `frozen` check with no change in the base layers, pins, pin order or outline. A picture of the change stands in `doc/images/cep_top_1_2_change.png`.

Run r15 flipped revision bit 0 of the r14 layout in metal alone (`make metal-trial`): the stage moved one net from its TIELO cell to the TIEHI partner, routed that net alone and found every cell, pin, supply wire and untouched net unchanged.
The slack of each mode stayed the same at both corners, the sign-off configuration `signoff/cep_top_metal.toml` passed its frozen check (no change in the base layers, pins, pin order or outline) with the slack, routing, DRC and LVS checks and nine more, and the changed netlist read 0x4345_5003 in a gate-level simulation, where the unchanged one reads 0x4345_5002.

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings hold.
Commit c1a2382 changed the RTL to fix a purge stall (design review row F1, run r09), and commit d9acaf6 added the revision ties (row E3).
Release 1.2 leaves the RTL of commit d9acaf6 in place and carries its one functional change as the patch `eco/rtl.patch`, made in metal on the 1.1 layout (rows G1 to G5).
Closed in this release: the 1.4 ps between the worst-path report's and the sign-off's event-port hold (the report picked its reference register before reading the wires, now fixed), the frozen check's one added and one removed cell (the revision pair of bit 0), and the IR maps' few tenths of a millivolt (the two solvers' meshes, below).
The layout of r14 has 61,993 cells without fill at 58.7% utilization, with no overflow before detailed routing and no router violation.
`signoff/pending` is empty.

Still open:

- Eight mutants survive the bench (27 of 30 and 15 of 20 caught, r14, r16 and, on the patched sources, r17 and r18). Each was tried with stimuli aimed at it, and none shows at the ports within the interface's rules:
  23 (node 1 `write_phase` keeps a one-cycle reset term, but the first reset edge has already cleared the head, and a core reset lasts at least four cycles);
  26 (node 3's test for a window of 2^28 or more, with bit 29 inverted, changes only how far `now` may lead an idle node before it follows, and so only when purge runs, which the interface leaves to the engine);
  29 (node 2's pass restarts at row 16 after a reset or an abort, so rows 0 to 15 keep expired entries until the next pass, which changes when purge clears them but no match, counter or hold that the interface allows);
  90 and 102 (BIST start de-duplication, since a start request lasts two core cycles and both feed the same OR terms, and a write holds the port for three configuration cycles);
  96 and 104 (one row's clear compare, since every row is cleared in the other 255 cycles of the sequence and nothing writes a row while it runs);
  97 (node 3's partial mask, which is forced to 0 at LENGTH 4, the only length at which node 3 probes).
- The bench parts on purge holds rest on the interface's bounds for holds and settling, and some assume EMIT_DEPTH 8.
- Hold at the fast corner has the least room: +4.4 ps in 1.1 and +3.9 ps in 1.2, which the ECO's 5 ps hold margin sets in the flow's extraction. A metal-only change can add no hold cell, so the metal stage fails on any negative slack. In 1.2 the 3.9 ps fall on `s_axis_evt_tdata[80]`, whose path is unchanged: the port budgets' reference register moved from one whose fast clock arrives at 175.5 ps to one at 174.7 ps (run r17).
- The worst-path report and the metal stage's timing now pick the port budgets' reference register on the wires, as the sign-off does, but from the router's mean over 14,792 clock sinks where the sign-off's counts 14,780, so a pick near the mean can differ. On 1.1 the report matches the sign-off (`s_axis_evt_tdata[80]` hold +4.7 ps both). On 1.2 it picks another register: the sign-off's +3.9 ps on that port in `func` is not among the report's ten worst, and the metal stage reads the design's hold at FF +3.2 ps after the change (r18). The report also reads the configuration port's hold at FF (`s_axil_wdata[24]`, +5.2 ps) 16 ps below the sign-off, whose timer credits clock reconvergence through the `cfg_clk` gate where the router's does not; the remaining setup difference (0.1 ps) comes from the two timers' clock-stage delays.
- The sign-off's `frozen` check counts one cell added and one removed in both the trial of r15 and release 1.2. Its placed instance lists of start and result are equal, and the two cells are the revision partner of bit 0, which gains net `_043319_`, and its tie, which loses it (traced in run r17); every kept layer shows no change.
- Release 1.2's reference netlist gates the 128 bits of `m_axis_match_tdata` without the 19 leaf clock gates that 1.1's synthesis gave them, a choice that the revision bit's tie value flips in synthesis. The proof from that netlist to the changed layout therefore takes each library clock gate as the enable of its flops (`clock_gates: as_enables`), where 1.1's proof pairs the gates themselves, and checks that the unpaired registers are exactly the gates and the open spares.
- After 1.2 the nearest free `BUFx2` lies 30.8 um from one logic cell at (184.9, 153.5), beyond the 30 um that the base layout keeps for each spare type; the spare check reports it and does not fail on it after a change.
- No mutant of the sign-off's draw falls in the flag's logic (its ten drawn in `cep_cfg.v` sit in 1.1 lines). The patched `registers` run fails on 13 hand-made variants of the flag, which were run by hand outside the sign-off.
- To place a refused beat in one chosen core cycle, the patched bench offers single-cycle beats and withdraws `s_axis_evt_tvalid` without a handshake, which AXI4-Stream does not allow a source; the block's function does not rest on it.
- 1.2 loads the event port's valid buffer and the ready register's inverter with a spare each, so the port check reads `s_axis_evt_tvalid` 15.3 ps and `s_axis_evt_tready` 32.3 ps lower in setup at SS than 1.1 (130.1 and 234.1 ps left).
- The spare flops and clock gates are clocked sinks of the tree, which they add to; their clock pins draw the spares' 0.014 mW.
- The ECO stage repairs in one session with both corners loaded; `make eco-corners` then times its result at each corner alone.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- The timing-model sessions find 879 drivers without parasitics on the r14 layout: 127 FAx1 CON and 2 FAx1 SN outputs that synthesis leaves open, 742 spare outputs and 8 revision partners, none with a load or a wire. The kit's fast RVT view of XOR2 and XNOR2 holds a non-unate arc that its slow view lacks, and a session with both corners loaded passes it by, which reads hold up to 1.2 ps better behind these gates. The r14 layout has 525 such instances in its logic (219 XOR2x2, 24 XOR2x1, 266 XNOR2x2 and 16 XNOR2x1) and 53 spare XOR2x2. The worst hold at FF reads +5.2 ps both in the ECO's session of both corners and in `make eco-corners`, which times the fast corner alone, and every timing model, the chip-level constraints and the sign-off time one corner at a time.
- The pin-order CSV has no comment syntax, so its generator is named in `doc/integration.rst`.
- The sign-off command refuses `--release` with `--record`, so the release runs compare their figures with `runs/signoff.csv` as the record runs wrote it (r14 for 1.1, r17 for 1.2) and do not write the file themselves.
- The own IR maps and the sign-off's IR check differ by a few tenths of a millivolt on each rail (maps 0.95% and 0.92%, sign-off 0.89% and 0.92%). The inputs agree (instance power within 1% near both hot spots, SRAM power, the 72 feed points of each rail, the activity window); the router's solver builds about 259,000 resistors for VDD where the sign-off's builds about 806,000, and with the same inputs the maps still differ, so the difference is the solvers' meshes. Matching M8 and M9 to the sign-off's sheet resistance widens it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow to the routed layout, the floorplan check of the placed layout, the equivalence proof from the RTL to the routed netlist, the spare check and the early sign-off on the placed DEF.
For release 1.2 it then runs the design, bench, mutant and coverage checks on the patched sources, the metal-only change on the routed layout, its equivalence proof and its spare and floorplan checks; the change's whole sign-off, its netlist runs, views and IR maps are left to `make signoff`.

| Target | What it does |
|---|---|
| `make synth`, `place`, `route`, `final` | Flow stages, each saving a database under `build/flow/` |
| `make image` | Layout pictures of the placed and the routed design |
| `make clock-report` | Skew and insertion delay of each clock |
| `make checks` | Own checks on the routed netlist: BIST, scan, enables, power, shares |
| `make check-spares` | Spare clusters, their ties and clocks, the largest distance to each spare type, and the revision pairs |
| `make worst-paths` | Ten worst setup paths at SS in `func` and worst hold paths at FF in `func` and `shift`, with clock arrivals |
| `make four-state` | Four-state run after reset |
| `make views`, `make ir-maps` | Hand-off views (GDS, LEF abstract, Liberty model of each corner, netlists, SPEF, SDC of both modes, chip-level port constraints with their check, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make eco-corners` | Slack of the post-route ECO's layout at each corner alone |
| `make signoff` | Whole sign-off of 1.1 and then of 1.2, every own check, the views and the IR maps of both, with a summary in `build/signoff/summary.txt`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv` | Equivalence of the RTL with the synthesized netlist, and of that with the routed netlist |
| `make early`, `check-floorplan` | Early sign-off and floorplan check of the placed layout |
| `make metal-eco METAL_EDITS=...`, `metal-signoff`, `metal-sim`, `metal-trial` | Metal-only change of the routed layout, its sign-off against the start, and the revision read in simulation |
| `make eco-sources`, `eco-synth`, `eco-metal`, `eco-equiv`, `eco-signoff`, `eco-image` | Release 1.2: the patched copy, its reference netlist, the change in metal, its proofs, its whole sign-off with every own check (views in `build/eco/views/`), and the picture of the change |

`make all` rebuilds every result from the committed files.
Case files are regenerated with `python3 tests/cases/generate.py`.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes, views and pin order (`doc/cep_top_pins.csv`, written by `scripts/pin_order.py`)
- `runs/README.rst`: the run table and its records
