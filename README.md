# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 64,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: signed off.**
The whole sign-off run r08 (`make signoff` at commit 6434d05, RTL of commit 04da5f2, on the r07 layout) ended in SIGNOFF PASS with 28 checks passed and six not applicable, and every own check passed.
Its figures are in `runs/signoff.csv`.

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
Run records are in `runs/`.

| Target | Limit | Result | Run, RTL commit |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +43.2 ps | r08 |
| Hold, both modes, every corner | slack >= 0 | +9.2 ps | r08 |
| Idle standard-cell power | at most 15% of full load | 10.9% (1.61 of 14.78 mW) | r08, own script |
| Partial-load standard-cell power | at most 40% of full load | 34.3% (5.07 of 14.78 mW) | r08, own script |
| Flops behind clock gates | at least 90% | 99.6% | r08, own script |
| SLVT share of cells | at most 28% | 3.2% | r08, own script |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 0.74%, VSS 0.73% (estimate, SRAM energy from the specification); own maps at the full-load window's 29.5 mW: 0.85% and 0.86% | r08; `make ir-maps` on r07 |
| Sustained rate | at most 2.0 cycles per event | 2.0 | r08 bench |
| Event-to-match latency | at most 10 cycles | 9 | r08 bench |
| SRAM enable check | no enable without an access | clean, traces equal to the RTL's | r08, own script |
| March BIST on the final netlist | passes | PASS | r08, own script |
| Scan shift through eight chains | passes | PASS, 1,897 or 1,898 flops a chain | r08, own script |
| Four-state run after reset | no unknown control output | PASS | r08, own script |

Total power at the slow corner in the full-load run is 24.03 mW with the SRAMs (r08).
The clock tree of `clk` has a mean insertion delay of 350.8 ps at the slow corner with a spread of 38.1 ps at the flops (r08, `make clock-report`).

## What is closed and what is open

The RTL is frozen at commit 04da5f2, with a die of 216.864 x 156.060 um (33,844 um2) and a core of 212.544 x 151.740 um at 53% starting utilization.
The layout of r07 has 68,266 cells without fill at 60.3% utilization, with no overflow and no router violation.
`signoff/pending` is empty.

Still open:

- Six mutants survive a run of the bench, mutant and coverage checks after the last bench change (29 of 30 and 15 of 20 caught; r08 read 26 of 30 on the bench before it). Each was tried with stimuli aimed at it, and none shows at the ports within the interface's rules:
  24 (node 1 `write_phase` keeps a one-cycle reset term, but the first reset edge has already cleared the head, and a core reset lasts at least four cycles);
  90 and 102 (BIST start de-duplication, since a start request lasts two core cycles and both feed the same OR terms, and a write holds the port for three configuration cycles);
  96 and 106 (one row's clear compare, since every row is cleared in the other 255 cycles of the sequence and nothing writes a row while it runs);
  97 (node 3's partial mask, which is forced to 0 at LENGTH 4, the only length at which node 3 probes).
- A node can stall for ever when it holds entries, its time has not moved since its last purge pass began, and the event at its head lies 2^31 or more past that pass: the forced pass starts only when the node's time moves, and the stalled head keeps it from taking `now`. A legal stream shows it (an event that reaches no node moves `now` by 2^30, and the next, one or two cycles later, lies 2^31 + 10 past the entries); gaps of four cycles or more pass. It needs an RTL fix, which has not been made, and the bench has no run for it, since every run must pass on the frozen RTL.
- The new bench parts assume EMIT_DEPTH 8, passes that start at row 0 and step a row every 32 cycles, and passes that become urgent at 2^30.
- The Liberty models time the AXI4-Lite ports against `clk` within one core cycle, since a model can't hold the internal `cfg_clk`, so they show a setup miss that the block does not have. `doc/integration.rst` says how to time those ports.
- The Liberty models cover mode `func` only and carry no noise, power or electromigration data, and the SPEF holds one extraction model for every corner.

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
| `make views`, `make ir-maps` | Hand-off views (LEF abstract, Liberty model of each corner, netlists, SPEF, SDC, pin order) and IR maps of both rails, under `build/flow/views/` |
| `make signoff` | Whole sign-off and every own check, with a summary in `build/signoff/summary.txt` |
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
