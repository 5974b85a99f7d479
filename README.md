# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 61,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: Release 1.0, signed off.**
The release run r12 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 2169c4b, RTL of commit c1a2382) ended in SIGNOFF PASS with 30 checks passed, the nine release faults caught and nothing open, and every own check passed.
Its figures equal those of the whole sign-off run r11, which wrote `runs/signoff.csv`.
Commits after 2169c4b change documents and run records, and commit cf284ed lets the view and power scripts share two pieces of code; on the r11 layout it rewrote the timing models, chip-level constraints, port check, power check and hold-buffer report unchanged, but the release run has not been repeated on it.

## Release 1.0

Release 1.0 is the layout of RTL commit c1a2382 built by the flow of commit 2169c4b.
It contains the RTL and testbench, the constraints of both modes, the flow from synthesis through the post-route ECO to GDS, the sign-off configuration, and the make targets that write the hand-off views: GDS, LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF, SDC of both modes, the chip-level port constraints, the pin order and IR maps of both rails.
Rebuild it from a clean clone with `build/` an empty folder or link, and run `make signoff SIGNOFF_FLAGS=--release`, which takes about 45 minutes on 15 cores; the views land in `build/flow/views/`.

The three exit criteria hold in r12:

1. Every target holds at sign-off: the sign-off command's SIGNOFF PASS and the own scripts for the power ratios, gated flops and SLVT share (table below).
2. The idle and partial-load ratios come from the routed netlist with the testbench's full-load, partial-load and idle activity (`make check-power`: 10.5% and 33.9%), and the SRAM enable check is clean (`make check-enables`: enables equal to the RTL's in four runs, with the RTL's enable assertion clean).
3. The march BIST over all twelve banks, started from the AXI4-Lite port, passes on the routed netlist in both simulators (`make check-bist`).

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.
Power and IR drop are read over the full-load run's steady window.
Run records are in `runs/`.

| Target | Limit | Result | Run (commit 2169c4b) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +74.4 ps | r12 |
| Hold, both modes, every corner | slack >= 0 | +5.0 ps (FF) | r12 |
| Idle standard-cell power | at most 15% of full load | 10.5% (1.48 of 14.12 mW) | r12, own script |
| Partial-load standard-cell power | at most 40% of full load | 33.9% (4.78 of 14.12 mW) | r12, own script |
| Flops behind clock gates | at least 90% | 99.6% | r12, own script |
| SLVT share of cells | at most 28% | 5.2% | r12, own script |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.89%, VSS 0.88% (estimate, SRAM energy from the specification) | r12 |
| Die area | at most 33,844 um2 | 33,844 um2 (216.864 x 156.060 um) | r12 |
| Sustained rate | at most 2.0 cycles per event | 2.0 | r12 bench |
| Event-to-match latency | at most 10 cycles | 9 | r12 bench |
| SRAM enable check | no enable without an access | clean, traces equal to the RTL's | r12, own script |
| March BIST on the final netlist | passes | PASS | r12, own script |
| Scan shift through eight chains | passes | PASS, 1,885 or 1,886 flops a chain | r12, own script |
| Four-state run after reset | no unknown control output | PASS | r12, own script |

Total power at the slow corner over the full-load window is 28.64 mW, of which the SRAMs take 14.77 mW (r12, the same as r11).
The clock tree of `clk` has a mean insertion delay of 351.7 ps at the flops at the slow corner, with a spread of 39.4 ps (r12, `make clock-report`).

## What is closed and what is open

The RTL was frozen at commit 04da5f2 with a die of 216.864 x 156.060 um and a core of 212.544 x 151.740 um, which the floorplan settings now hold.
Commit c1a2382 changed the RTL once since, to fix a purge stall (design review row F1, run r09), and starts at 52.9% of that core.
The layout of r11 has 61,154 cells without fill at 58.4% utilization, with no overflow and no router violation, and its post-route ECO stage mended the one hold miss left after routing.
`signoff/pending` is empty.

Still open:

- Eight mutants survive the bench (27 of 30 and 15 of 20 caught, r11 and r12). Each was tried with stimuli aimed at it, and none shows at the ports within the interface's rules:
  23 (node 1 `write_phase` keeps a one-cycle reset term, but the first reset edge has already cleared the head, and a core reset lasts at least four cycles);
  26 (node 3's test for a window of 2^28 or more, with bit 29 inverted, changes only how far `now` may lead an idle node before it follows, and so only when purge runs, which the interface leaves to the engine);
  29 (node 2's pass restarts at row 16 after a reset or an abort, so rows 0 to 15 keep expired entries until the next pass, which changes when purge clears them but no match, counter or hold that the interface allows);
  90 and 102 (BIST start de-duplication, since a start request lasts two core cycles and both feed the same OR terms, and a write holds the port for three configuration cycles);
  96 and 104 (one row's clear compare, since every row is cleared in the other 255 cycles of the sequence and nothing writes a row while it runs);
  97 (node 3's partial mask, which is forced to 0 at LENGTH 4, the only length at which node 3 probes).
- The bench parts on purge holds rest on the interface's bounds for holds and settling, and some assume EMIT_DEPTH 8.
- The SLVT share rose from r07's 3.2% to 5.2%, chosen by setup repair on the new netlist, against a limit of 28%.
- The ECO stage repairs in one session with both corners loaded; `make eco-corners` then times its result at each corner alone.
- The project's equivalence proof (`make equiv`) covers the placed netlist. The routed netlist, with the scan order after the clock tree, timing repair and the ECO, is compared with the RTL only by the sign-off command, whose `rtl` check in r11 left 140 of 46,332 compare points to 20,000 random cycles, and by the scan shift check.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`. The chip-level constraints that `make views` writes time them against the 530 MHz clock with a two-cycle relation, and `make check-ports` checks every port against them.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.
- The pin-order CSV has no comment syntax, so its generator is named in `doc/integration.rst`.
- The sign-off command refuses `--release` with `--record`, so the release run r12 compares its figures with `runs/signoff.csv` as r11 wrote it (all 18 within the record's bounds) and does not write the file itself.
- Hold at the fast corner has the least room, +5.0 ps, which the ECO's 5 ps hold margin sets.
- The own IR maps and the sign-off's IR check differ by about 0.3 mV on each rail, in opposite directions (maps 0.84% and 0.93%, sign-off 0.89% and 0.88%); the cause has not been traced.
- The timing-model sessions report 112 unannotated drivers, and the chip-constraint session warns that the fast RVT library's XOR2 and XNOR2 arcs are skipped; neither has been looked into.
- On the retired r07 layout, with the new BIST case, the enable check saw bank 0 enabled for one cycle in the netlist where the RTL had none. It was not traced, and the enable check passes on the r11 and r12 layout.

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It runs the sign-off command's lock, design, bench, mutant and coverage checks, then the flow through global placement, the equivalence proof of the placed netlist, the early sign-off on the placed DEF, and the floorplan check.

| Target | What it does |
|---|---|
| `make synth`, `place`, `route`, `final` | Flow stages, each saving a database under `build/flow/` |
| `make image` | Layout pictures of the placed and the routed design |
| `make clock-report` | Skew and insertion delay of each clock |
| `make checks` | Own checks on the routed netlist: BIST, scan, enables, power, shares |
| `make four-state` | Four-state run after reset |
| `make views`, `make ir-maps` | Hand-off views (GDS, LEF abstract, Liberty model of each corner, netlists, SPEF, SDC of both modes, chip-level port constraints with their check, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make eco-corners` | Slack of the post-route ECO's layout at each corner alone |
| `make signoff` | Whole sign-off, every own check, the views and the IR maps, with a summary in `build/signoff/summary.txt`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make equiv`, `early`, `check-floorplan` | The CI checks of the placed layout |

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
