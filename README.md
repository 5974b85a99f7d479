# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 62,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.1, signed off.**
The release run r16 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 71efde6, RTL of commit d9acaf6) ended in SIGNOFF PASS with 30 checks passed, the eleven release faults caught and nothing open, and every own check passed.
Its figures equal those of the whole sign-off run r14, which wrote `runs/signoff.csv`.
Commits after 71efde6 change documents and run records, and commit 4c296e2 lets the spare check take placement status from the floorplan check's DEF reader and the metal stage save through the stages' save script; the spare check and the metal stage gave the same output on it, but the release run has not been repeated on it.
The trial metal-only change of run r15 passed the sign-off's frozen, timing, routing, DRC and LVS checks with the base layers kept, and its netlist reads the new revision.

## Release 1.1

Release 1.1 keeps the function, the targets, the locked limits and the frozen outline of 1.0, and prepares the layout for a metal-only fix:

- 53 clusters of 15 spare cells (795 cells, 101.2 um2, 0.98% of the logic cell area) on a grid over the logic field and the bank channels, every input tied low, the spare flop and clock gate on nearby leaf clocks. No logic cell lies more than 25.6 um from a spare of each type. The plan is in the specification, section Spare cells.
- The low byte of `ID` is the layout revision, each bit driven by a tie cell with an unwired partner of the other kind beside it. 1.1 reads 0x4345_5002, where 1.0 read 0x4345_5001. This is the one RTL change (commit d9acaf6).
- A metal-only change stage (`make metal-eco`), its own sign-off configuration with the `frozen` check against the released layout, and a gate-level read of the revision (`make metal-trial`). The procedure is in the integration notes, section Metal-only fixes.
- `make signoff` now runs the equivalence proof from the RTL to the routed netlist (`make equiv`), the spare check, the floorplan check and a worst-path report.
- The timing-model sessions list every driver without parasitics and stop on one with a load or a wire, and the chip-level constraints take each corner's clock arrivals from that corner's own model session.
- Global routing gives M6 a reserve of 0.05 in place of 0.25, and the post-route ECO repairs setup up to 80 ps in place of 40 ps (run r14 gives the cause of each).

Release 1.0 is still rebuilt from a clean clone of commit 2169c4b, with `build/` an empty folder or link, by `make signoff SIGNOFF_FLAGS=--release` (run r13 rebuilt its layout and power figures unchanged).
Rebuild 1.1 the same way from commit 71efde6; it takes about 26 minutes on 15 cores, and the hand-off views land in `build/flow/views/`.

The three exit criteria of the specification hold in r16:

1. Every target holds at sign-off: the sign-off command's SIGNOFF PASS and the own scripts for the power ratios, gated flops and SLVT share (table below).
2. The idle and partial-load ratios come from the routed netlist with the testbench's full-load, partial-load and idle activity (`make check-power`), and the SRAM enable check is clean (`make check-enables`).
3. The march BIST over all twelve banks, started from the AXI4-Lite port, passes on the routed netlist in both simulators (`make check-bist`).

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.
Power and IR drop are read over the full-load run's steady window.
Run records are in `runs/`.

| Target | Limit | Result | Run (commit 71efde6) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +77.7 ps | r16 |
| Hold, both modes, every corner | slack >= 0 | +4.4 ps (FF) | r16 |
| Idle standard-cell power | at most 15% of full load | 10.2% (1.44 of 14.01 mW) | r16, own script |
| Partial-load standard-cell power | at most 40% of full load | 33.8% (4.73 of 14.01 mW) | r16, own script |
| Flops behind clock gates | at least 90% | 99.6% | r16, own script |
| SLVT share of cells | at most 28% | 2.9% | r16, own script |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.89%, VSS 0.92% (estimate, SRAM energy from the specification) | r16 |
| Die area | at most 33,844 um2 | 33,844 um2 (216.864 x 156.060 um) | r16 |
| Sustained rate | at most 2.0 cycles per event | 2.0 | r16 bench |
| Event-to-match latency | at most 10 cycles | 9 | r16 bench |
| SRAM enable check | no enable without an access | clean, traces equal to the RTL's | r16, own script |
| March BIST on the final netlist | passes | PASS | r16, own script |
| Scan shift through eight chains | passes | PASS, 1,885 or 1,886 flops a chain | r16, own script |
| Four-state run after reset | no unknown control output | PASS | r16, own script |

Total power at the slow corner over the full-load window is 28.55 mW, of which the SRAMs take 14.77 mW (r16).
The spares and revision partners add 803 cells, 101.6 um2, 0.014 mW at full load and 0.002 mW of leakage; against release 1.0 (r11 and r13) the layout has 839 cells and 111 um2 more, and 0.10 mW less full-load standard-cell power, since setup repair chose fewer SLVT cells (run r14).
The clock tree of `clk` has a mean insertion delay of 346.9 ps at the flops at the slow corner, with a spread of 43.4 ps (r16, `make clock-report`).

### From the RTL to the routed netlist

| Link | Proof | Points | Run |
|---|---|---|---|
| RTL to synthesized netlist | `make equiv`, first job | 1,155 of 1,155 compare points, none open | r16 |
| Synthesized to routed netlist | `make equiv`, second job | 37,957 of 37,957 compare points, none open; 106 registers unpaired, exactly the 53 spare flops and 53 spare clock gates | r16 |
| Synthesized to routed netlist | sign-off `equiv` check | 15,095 of 15,095 register next states, 171 outputs, 900 macro inputs | r16 |
| RTL to routed netlist | sign-off `rtl` check | 46,182 of 46,332 compare points proved; 150 left to 20,000-cycle random runs with no difference | r16 |

Both links are proved with every point decided, in functional mode (`scan_en` and `test_mode` low) with the scan outputs left out.
The 150 points that the `rtl` check leaves to random runs are bits 64 to 87 of `head_q` and `store[0]` to `store[6]` in node 1's queue, the key-hash bits whose XOR terms synthesis regroups; the first job of `make equiv` proves them against the RTL, and the second and the sign-off's `equiv` check carry them to the routed netlist.

### Metal-only change

Run r15 flipped revision bit 0 of the r14 layout in metal alone (`make metal-trial`): the stage moved one net from its TIELO cell to the TIEHI partner, routed that net alone and found every cell, pin, supply wire and untouched net unchanged.
The slack of each mode stayed the same at both corners, the sign-off configuration `signoff/cep_top_metal.toml` passed its frozen check (no change in the base layers, pins, pin order or outline) with the slack, routing, DRC and LVS checks and nine more, and the changed netlist read 0x4345_5003 in a gate-level simulation, where the unchanged one reads 0x4345_5002.

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings hold.
Commit c1a2382 changed the RTL to fix a purge stall (design review row F1, run r09), and commit d9acaf6 added the revision ties (row E3).
The layout of r14 has 61,993 cells without fill at 58.7% utilization, with no overflow before detailed routing and no router violation.
`signoff/pending` is empty.

Still open:

- Eight mutants survive the bench (27 of 30 and 15 of 20 caught, r14 and r16). Each was tried with stimuli aimed at it, and none shows at the ports within the interface's rules:
  23 (node 1 `write_phase` keeps a one-cycle reset term, but the first reset edge has already cleared the head, and a core reset lasts at least four cycles);
  26 (node 3's test for a window of 2^28 or more, with bit 29 inverted, changes only how far `now` may lead an idle node before it follows, and so only when purge runs, which the interface leaves to the engine);
  29 (node 2's pass restarts at row 16 after a reset or an abort, so rows 0 to 15 keep expired entries until the next pass, which changes when purge clears them but no match, counter or hold that the interface allows);
  90 and 102 (BIST start de-duplication, since a start request lasts two core cycles and both feed the same OR terms, and a write holds the port for three configuration cycles);
  96 and 104 (one row's clear compare, since every row is cleared in the other 255 cycles of the sequence and nothing writes a row while it runs);
  97 (node 3's partial mask, which is forced to 0 at LENGTH 4, the only length at which node 3 probes).
- The bench parts on purge holds rest on the interface's bounds for holds and settling, and some assume EMIT_DEPTH 8.
- Hold at the fast corner has the least room, +4.4 ps, which the ECO's 5 ps hold margin sets in the flow's extraction. A metal-only change can add no hold cell, so the metal stage fails on any negative slack.
- The worst-path report reads the event inputs' hold at FF below the sign-off: +3.3 ps from `s_axis_evt_tdata[80]` to `u_ingress.beat[80]`, where the sign-off reads +4.7 ps for the same path, because its input delay counts from the reference register's clock at 175.5 ps and the report's from 174.1 ps. The sign-off's worst hold is +4.4 ps on a scan hop, which the report gives as +4.5 ps, and the report reads the worst setup 0.4 ps below the sign-off's. Why the two timers put the reference clock 1.4 ps apart has not been traced.
- The sign-off's `frozen` check of the metal trial lists one cell added and one removed in its figures, while each kept layer shows no change and the stage's own comparison finds every cell unchanged; the cause has not been traced.
- The spare flops and clock gates are clocked sinks of the tree, which they add to; their clock pins draw the spares' 0.014 mW.
- The ECO stage repairs in one session with both corners loaded; `make eco-corners` then times its result at each corner alone.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- The timing-model sessions find 879 drivers without parasitics on the r14 layout: 127 FAx1 CON and 2 FAx1 SN outputs that synthesis leaves open, 742 spare outputs and 8 revision partners, none with a load or a wire. The kit's fast RVT view of XOR2 and XNOR2 holds a non-unate arc that its slow view lacks, and a session with both corners loaded passes it by, which reads hold up to 1.2 ps better behind these gates. The r14 layout has 525 such instances in its logic (219 XOR2x2, 24 XOR2x1, 266 XNOR2x2 and 16 XNOR2x1) and 53 spare XOR2x2. The worst hold at FF reads +5.2 ps both in the ECO's session of both corners and in `make eco-corners`, which times the fast corner alone, and every timing model, the chip-level constraints and the sign-off time one corner at a time.
- The pin-order CSV has no comment syntax, so its generator is named in `doc/integration.rst`.
- The sign-off command refuses `--release` with `--record`, so the release run r16 compares its figures with `runs/signoff.csv` as r14 wrote it and does not write the file itself.
- The own IR maps and the sign-off's IR check differ by a few tenths of a millivolt on each rail (maps 0.95% and 0.92%, sign-off 0.89% and 0.92% in r14); the cause has not been traced.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow to the routed layout, the floorplan check of the placed layout, the equivalence proof from the RTL to the routed netlist, the spare check and the early sign-off on the placed DEF.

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
| `make signoff` | Whole sign-off, every own check, the views and the IR maps, with a summary in `build/signoff/summary.txt`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv` | Equivalence of the RTL with the synthesized netlist, and of that with the routed netlist |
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
