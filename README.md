# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 62,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.3, signed off.**
The release run r21 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 6177413, with `build/` an empty link) built release 1.3 from the RTL to GDS and signed it off: SIGNOFF PASS with all fourteen release faults caught, the lock and record checks passed and nothing open, every own check passed, and the metal trial passed on the result (39 minutes on 15 cores).
Its figures equal those of the recorded run r20 in `runs/signoff.csv`.

## Release 1.3

Release 1.3 is the next all-layer revision. It folds the input-stall flag of 1.2 into the sources and lays out a new base on the frozen outline, floorplan, clocks and locked limits of 1.1. Its function equals 1.2's at every port, and `ID` reads 0x4345_5004. The specification describes it in section Release 1.3: the input-stall flag in all layers, and the review table in rows H1 to H4.

- The STALLED register, its set and clear terms and the `STATUS` read stand in `rtl/cep_cfg.v` on the free-running core clock, and the revision ties read 0x04. The model and the case generator take the flag and the revision. `eco/` and the 1.2 sign-off configuration left the tree.
- `make fold-equiv` proves 1.2's patched RTL, taken from its release commit with the revision ties set as 1.3's, against 1.3's synthesized netlist, which the first job of `make equiv` proves against 1.3's RTL: 1,155 of 1,155 compare points each, none open.
- The main testbench gains the stall cases with a source that keeps to AXI4-Stream: an offered beat stays valid until accepted, and a held beat is an event of the case. Its one stated exception is a one-cycle probe at a counter clear during BIST and at the end of a core reset. Three release faults of the flag (`stalled_clear_loses`, `stalled_clear_late`, `stalled_reset_input`) each fail the `registers` run. The bench takes its case folder from `+cases=` (default `tests/cases/`), and the four-state bench takes the expected `ID` from the model through `+expected_id`, so no bench names a revision or a build folder. `make four-state` with the ties and the model moved to 0x5A and `tb/` untouched read `4345505a` and passed.
- `make netlist-bench` runs the `registers` run on the routed netlist, with the counters checked after every stall case. It fails on 1.2's netlist, whose `ID` reads 0x4345_5003.
- The spares are whole again (795, none in use). Each unit with registers on the free-running core clock has a free spare flop on that clock within the cluster pitch (at most 16.8 um, `u_stats`), and every spare type lies within 25.6 um of every logic cell. `make check-spares` reports and judges both.
- The run-time SRAM view carries `is_macro_cell`, so the router's timer takes the same 14,781 clock sinks as the sign-off for the port budgets' mean arrival (1.2: 14,792 against 14,780).
- The post-route ECO stage upsizes the x1 drivers of the scan-enable tree, whose slew no timer of the flow reads because `scan_en` is a constant in both modes (run r20).
- `make signoff` signs off 1.3 with the sign-off command and every own check, and then runs the metal-only trial on its layout: revision bit 0 flipped in metal (`ID` 0x4345_5005, a value no release has taken), the `frozen` check with `base_layers`, `pins`, `pin_order` and `outline` kept, and the gate-level read of the new `ID`.

### Rebuilding earlier releases

The main testbench and the case data of the full-load, partial-load and idle runs are locked after 1.3, so an earlier release's testbench differs from the lock, and its sign-off would fail the lock check. Rebuild an earlier release from a clean clone of its release commit outside the project folder, with `build/` an empty link, by `make signoff SIGNOFF_FLAGS=--release` (or plain `make signoff`). The sign-off then marks the lock check as not applicable and judges the release against `signoff/cep_top.limits.toml` of that commit, the limits of its own time.

| Release | Commit | Builds | Run |
|---|---|---|---|
| 1.2 with 1.1 | b0b3a71 (or ad99f8a) | 1.1 from the RTL, then 1.2 in metal | r19: SIGNOFF PASS for both, every own check passed, 58 minutes |
| 1.1 | 71efde6 | 1.1 | r16 |
| 1.0 | 2169c4b | 1.0 | r13 |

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

The three exit criteria of the specification hold for release 1.3 in r21:

1. Every target holds at sign-off: the sign-off command's SIGNOFF PASS and the own scripts for the power ratios, gated flops and SLVT share (table below).
2. The idle and partial-load ratios come from the routed netlist with the testbench's full-load, partial-load and idle activity (`make check-power`), and the SRAM enable check is clean (`make check-enables`).
3. The march BIST over all twelve banks, started from the AXI4-Lite port, passes on the routed netlist in both simulators (`make check-bist`).

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.
Power and IR drop are read over the full-load run's steady window.
Run records are in `runs/`.

| Target | Limit | Release 1.2 (r18) | Release 1.3 (r21) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +77.7 ps | +82.7 ps |
| Hold, both modes, every corner | slack >= 0 | +3.9 ps (FF) | +2.9 ps (FF) |
| Idle standard-cell power | at most 15% of full load | 10.3% (1.44 of 14.02 mW) | 10.6% (1.43 of 13.39 mW) |
| Partial-load standard-cell power | at most 40% of full load | 33.8% (4.74 of 14.02 mW) | 34.3% (4.60 of 13.39 mW) |
| Flops behind clock gates | at least 90% | 99.6% | 99.6% |
| SLVT share of cells | at most 28% | 2.9% | 3.6% |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.89%, VSS 0.92% | VDD 0.85%, VSS 0.87% (estimate, SRAM energy from the specification) |
| Die area | at most 33,844 um2 | 33,844 um2 (216.864 x 156.060 um) | the same |
| Sustained rate | at most 2.0 cycles per event | 2.0 | 2.0 |
| Event-to-match latency | at most 10 cycles | 9 | 9 |
| SRAM enable check | no enable without an access | clean | clean, traces equal to the RTL's |
| March BIST on the final netlist | passes | PASS | PASS |
| Scan shift through eight chains | passes | PASS | PASS, 1,885 or 1,886 flops a chain |
| Four-state run after reset | no unknown control output | PASS | PASS |

The 1.3 figures come from the release run r21 (commit 6177413) and equal r20's: the sign-off command's for timing, IR, die area, rate and latency, and the own scripts' for the rest. The 1.2 figures are r18's (commit ad99f8a). Run r20's record explains each figure that moved by more than 2%: the new base's clock tree has 394 buffers where 1.2's had 485, which takes clock power from 6.26 to 5.61 mW, and the wires are 2.5% shorter.

Total power at the slow corner over the full-load window is 27.96 mW, of which the SRAMs take 14.78 mW (r20).
The layout has 61,575 cells without fill at 58.6% utilization, 10,325 um2 of standard cells, with no overflow before detailed routing and no router violation.
The clock tree of `clk` has a mean insertion delay of 344.4 ps at the flops at the slow corner, with a spread of 46.6 ps (r20, `make clock-report`).

### From the RTL to the routed netlist

| Link | Proof | Points | Run |
|---|---|---|---|
| 1.2's patched RTL to 1.3's synthesized netlist | `make fold-equiv` | 1,155 of 1,155 compare points, none open | r20, r21 |
| RTL to synthesized netlist | `make equiv`, first job | 1,155 of 1,155 compare points, none open | r20, r21 |
| Synthesized to routed netlist | `make equiv`, second job | 37,902 of 37,902 compare points, none open; 106 registers unpaired, exactly the 53 spare flops and 53 spare clock gates | r20, r21 |
| Synthesized to routed netlist | sign-off `equiv` check | 15,096 of 15,096 register next states, 171 outputs, 900 macro inputs | r20 |
| RTL to routed netlist | sign-off `rtl` check | 171 of 171 outputs and 14,959 of 15,096 register next states proved; 137 left to 64 random runs of 20,000 cycles with no difference | r20 |

Both links are proved with every point decided, in functional mode (`scan_en` and `test_mode` low) with the scan outputs left out.
The points that the `rtl` check leaves to random runs (150 in 1.1, 137 in 1.3) are key-hash bits in the queues, whose XOR terms synthesis regroups; the first job of `make equiv` proves them against the RTL, and the second and the sign-off's `equiv` check carry them to the routed netlist.

### Metal-only change

The metal-only stage's trial ran on 1.3's layout in r20 (`make metal-trial`): revision bit 0 moved from its TIELO cell to the TIEHI partner, one net routed again, every cell, pin, supply wire and untouched net unchanged, the slack of each mode the same at both corners, and `signoff/cep_top_metal.toml` passed its frozen check (no change in the base layers, pins, pin order or outline) with the slack, routing, DRC and LVS checks and twelve more. The changed netlist reads 0x4345_5005 in a gate-level simulation, where the unchanged one reads 0x4345_5004 and fails.
Release 1.2 was the first real metal-only change (runs r17 and r18): 21 nets routed again on the 1.1 layout; a picture stands in `doc/images/cep_top_1_2_change.png`.

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings hold.
Commit c1a2382 changed the RTL to fix a purge stall (design review row F1, run r09), commit d9acaf6 added the revision ties (row E3), and commit 03b9639 folded in the input-stall flag of 1.2 with revision 0x04 (rows H1 to H4).
Closed in 1.3: the spares are whole, with a free-running spare flop beside every unit that runs on the free-running clock and every type within 25.6 um; the 12 sinks by which the router's and the sign-off's mean clock arrival differed (the banks, taken by the router's timer for registers because the kit's SRAM view lacks `is_macro_cell`); no testbench names a revision or a build folder; the patched bench's withdrawn beats became held events, with one stated probe exception; the metal trial on the new base; an older release rebuilt against its own limits (r19).
`signoff/pending` is empty.

Still open:

- The worst-path report and the metal stage's timing still read the event port's hold differently from the sign-off: +4.1 ps against +2.9 ps on `s_axis_evt_tdata[220]` at FF (r20). Both now take the same 14,781 sinks, and each sink's arrival agrees within 0.08 ps, but the two registers nearest the mean lie 0.004 ps apart, and the router's timer picks the one whose early arrival at FF is 1.1 ps later. The router's timer also credits no clock reconvergence on a port path with a reference pin, which reads the configuration port's hold about 16 ps below the sign-off. A probe with OpenROAD's timer, one mode a session and the layout read from its DEF, picked the sign-off's register and read +2.949 ps, as the sign-off does; the report and the metal stage were not moved to it.
- Hold at the fast corner has the least room, +2.9 ps on the event port (1.2: +3.9 ps), which the ECO's 5 ps hold margin sets in the flow's timing, while the sign-off counts the port budget from another reference register (above). A metal-only change can add no hold cell, so the metal stage fails on any negative slack.
- Eight mutants survive the bench (27 of 30 and 15 of 20 caught in every run since r14, r20 on the 1.3 RTL). Each was tried with stimuli aimed at it, and none shows at the ports within the interface's rules:
  23 (node 1 `write_phase` keeps a one-cycle reset term, but the first reset edge has already cleared the head, and a core reset lasts at least four cycles);
  26 (node 3's test for a window of 2^28 or more, with bit 29 inverted, changes only how far `now` may lead an idle node before it follows, and so only when purge runs, which the interface leaves to the engine);
  29 (node 2's pass restarts at row 16 after a reset or an abort, so rows 0 to 15 keep expired entries until the next pass, which changes when purge clears them but no match, counter or hold that the interface allows);
  90 and 102 (BIST start de-duplication, since a start request lasts two core cycles and both feed the same OR terms, and a write holds the port for three configuration cycles);
  96 and 104 (one row's clear compare, since every row is cleared in the other 255 cycles of the sequence and nothing writes a row while it runs);
  97 (node 3's partial mask, which is forced to 0 at LENGTH 4, the only length at which node 3 probes).
- The bench parts on purge holds rest on the interface's bounds for holds and settling, and some assume EMIT_DEPTH 8.
- No mutant of the sign-off's draw falls in the flag's logic. Ten of eleven hand-made variants of the flag fail the `registers` run (run by hand, outside the sign-off); the one left ignores a refusal only in the cycle of the BIST start pulse, which no held beat reaches.
- The core-reset, configuration-reset and time-wrap runs withdraw an offered beat at a core reset, as a source that shares the block's reset would; the bench's other one-cycle offers are the stated probes.
- The locked bench leaves the mutant bars little margin (27 of 30 against 26, 15 of 20 against 14), so a later RTL change may need the pending list for them.
- `make fold-equiv` reads 1.2's sources from git history, so CI, whose checkout may lack that history, leaves it to `make signoff`.
- The own IR maps read VDD 1.05% and VSS 0.82% where the sign-off reads 0.85% and 0.87% (r20): with the same inputs the router's solver builds a coarser mesh than the sign-off's (about 259,000 resistors for VDD against 806,000 on 1.1), and the VDD hot spot lies elsewhere in the two.
- The spare flops and clock gates are clocked sinks of the tree, which they add to; their clock pins draw the spares' 0.014 mW.
- The ECO stage repairs in one session with both corners loaded; `make eco-corners` then times its result at each corner alone.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- The pin-order CSV has no comment syntax, so its generator is named in `doc/integration.rst`.
- The sign-off command refuses `--release` with `--record`, so the release run compares its figures with `runs/signoff.csv` as the record run r20 wrote it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow to the routed layout, the floorplan check of the placed layout, the equivalence proof from the RTL to the routed netlist, the spare check and the early sign-off on the placed DEF.
It then runs the metal-only trial's stage on the routed layout and reads the trial's `ID` from its netlist; the trial's sign-off, the fold-in proof, the netlist runs, views and IR maps are left to `make signoff`.

| Target | What it does |
|---|---|
| `make synth`, `place`, `route`, `final` | Flow stages, each saving a database under `build/flow/` |
| `make image` | Layout pictures of the placed and the routed design |
| `make clock-report` | Skew and insertion delay of each clock |
| `make checks` | Own checks on the routed netlist: BIST, scan, enables, power, shares |
| `make check-spares` | Spare clusters, their ties and clocks, the free-running spare flop beside each unit, the largest distance to each spare type, and the revision pairs |
| `make worst-paths` | Ten worst setup paths at SS in `func` and worst hold paths at FF in `func` and `shift`, with clock arrivals |
| `make four-state` | Four-state run after reset |
| `make views`, `make ir-maps` | Hand-off views (GDS, LEF abstract, Liberty model of each corner, netlists, SPEF, SDC of both modes, chip-level port constraints with their check, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make eco-corners` | Slack of the post-route ECO's layout at each corner alone |
| `make signoff` | Whole sign-off: the layout to GDS, the sign-off command, every own check, the views and the IR maps, then the metal trial, with a summary in `build/signoff/summary.txt`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv` | Equivalence of the RTL with the synthesized netlist, and of that with the routed netlist |
| `make fold-equiv` | Equivalence of 1.2's patched RTL, from its release commit, with 1.3's synthesized netlist |
| `make netlist-bench` | The main bench's `registers` run on the routed netlist |
| `make early`, `check-floorplan` | Early sign-off and floorplan check of the placed layout |
| `make metal-eco METAL_EDITS=...`, `metal-signoff`, `metal-sim`, `metal-trial` | Metal-only change of the routed layout, its sign-off against the start, and the revision read in simulation |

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
