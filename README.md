# Danang-CEP

Danang-CEP is a join-tree complex-event matcher, one engine of a stream-processing offload card.
It takes 256-bit events on an AXI4-Stream port, hashes their keys into 256 buckets, and matches SEQUENCE patterns of up to four event types through three join nodes whose partial matches live in twelve 256x64 SRAMs.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses AXI4-Lite.
The block, `cep_top`, is one flat ASAP7 layout at 1.06 GHz with about 64,000 cells after layout.

![Routed layout of cep_top](doc/images/cep_top_routed.png)

**Status: not signed off.**
The last whole sign-off run (r03) ended in SIGNOFF FAIL with 26 checks passed and three failed, and it was made on the layout before the power fix of r04.
No whole run has been made on the current RTL.

## Targets and results

Timing and power are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
Run records are in `runs/`.

| Target | Limit | Result | Run, RTL commit |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 | +45.9 ps (sign-off); +32.3 ps (flow report) | r03 on 3671539; r04 on 04da5f2 |
| Hold, both modes, SS and FF | slack >= 0 | +1.4 ps (sign-off); +9.9 ps (flow report) | r03 on 3671539; r04 on 04da5f2 |
| Idle standard-cell power | at most 15% of full load | 10.7% (1.56 of 14.58 mW) | r04 on 04da5f2, own script |
| Partial-load standard-cell power | at most 40% of full load | 34.1% (4.97 of 14.58 mW) | r04 on 04da5f2, own script |
| Flops behind clock gates | at least 90% | 99.6% | r04 on 04da5f2, own script |
| SLVT share of cells | at most 28% | 6.8% | r04 on 04da5f2, own script |
| Static IR drop at full-load power | at most 2.4% per rail | 0.90% (estimate, SRAM energy from the specification) | r03 on 3671539 |
| Sustained rate | at most 2.0 cycles per event | 2.0 | bench, 04da5f2 |
| Event-to-match latency | at most 10 cycles | 9 | bench, 04da5f2 |
| SRAM enable check | no enable without an access | clean, traces equal to the RTL's | r02 on 3671539, own script |
| March BIST on the final netlist | passes | PASS | r02 on 3671539, own script |
| Scan shift through eight chains | passes | PASS, 1,897 or 1,898 flops a chain | r04 on 04da5f2, own script |

## What is closed and what is open

The RTL is frozen at commit 04da5f2, with a die of 216.864 x 156.060 um (33,844 um2) and a core of 212.544 x 151.740 um at 53% starting utilization.


Closed on the current RTL: the bench (twelve runs), mutants (26 of 30 and 15 of 20), coverage, the four-state run after reset, the power ratios, gated-flop and SLVT shares, and a routed layout with no overflow and no router violation.

Open, listed in `signoff/pending`:

- `electrical:port_buffers`: 49 inputs meet logic with no buffer.
- `record`: no whole run with `--record` yet.

Not yet run on the r04 layout: a whole sign-off run, the BIST and enable checks on its netlist, and the `[[allow]]` entry for the ignored address and strobe inputs.
The new clock gates of r04 are not yet placed near the clock root.
The hand-off views beyond the GDS and the netlist (LEF abstract, Liberty model, SPEF and SDC targets in the Makefile), the IR maps and the integration notes are not written yet.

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
| `make equiv`, `early`, `check-floorplan` | The CI checks of the placed layout |

`make all` rebuilds every result from the committed files.
Case files are regenerated with `python3 tests/cases/generate.py`.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `runs/README.rst`: the run table and its records
