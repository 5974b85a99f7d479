r22: first sign-off of release 1.4, recorded
============================================

Release 1.4 cuts power on the function of 1.3 (ID 0x4345_5005).
``make signoff SIGNOFF_FLAGS=--record`` ran at commit b2e87e4 on the layout that the flow built from it, with uncommitted edits to ``README.md`` and ``doc/plan.rst`` alone, and wrote the figures of ``runs/signoff.csv``.
``make power-breakdown`` ran on the same layout right after the sign-off command, with the breakdown's reading of the 1.4 store entries mended (commit that follows the csv).

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=51205 cell_area_um2=10347 wire_length_um=5.0635e+05 power_mw=25.583
            setup_slack_ns=0.041889 hold_slack_ns=0.00507 timed_endpoints=62680
   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan, check-power: PASS
   power-breakdown: PASS, the lines of full_load, partial_load, idle add up to the power check's totals within 0.1%

The own checks that followed, and how they ended:

.. code-block:: text

   check-enables, check-bist: PASS
   check-spares: FAIL, the nearest spare flop on a free-running clock lies 28.9 um from unit u_egress,
                 beyond the cluster spacing of 19.872 um
   equiv: PASS (routed: 35,007 of 35,007 compare points; 106 unpaired, exactly the spares)
   release-equiv: PASS (1,155 of 1,155 and 1,371 of 1,371 compare points, 145 s)
   netlist-bench: PASS

The run did not reach its last four checks (the worst-path report, the views, the IR maps and the metal trial).
While it ran, a change of a comment in ``rtl/cep_bucket_state.v`` was merged into the checkout, so the worst-path step found the synthesis inputs changed and began to rebuild the flow, and the run was stopped there.
The sign-off's inputs hold the DEF that it judged (sha256 029d359e...).
The flow rebuilt afterwards from the commit with the changed comment gave a byte-identical ``5_2_final.def``, and the early sign-off on its placed DEF (``make early``) passed its five checks.

Power targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 (r20)
     - 1.4 (r22)
   * - Standard-cell power at full load, own power check
     - at most 12.05 mW
     - 13.393 mW
     - 11.115 mW (-17.0%)
   * - Total power at full load, sign-off
     - at most 26.6 mW
     - 27.96 mW
     - 25.58 mW
   * - Leakage at full load, own power check
     - at most 0.292 mW
     - 0.390 mW, 2,075 SLVT cells
     - 0.271 mW (-30.5%), 1,171 SLVT cells
   * - Idle, share of full load
     - at most 15%
     - 10.6% (1.425 mW)
     - 11.8% (1.306 mW)
   * - Partial load, share of full load
     - at most 40%
     - 34.3% (4.596 mW)
     - 37.2% (4.131 mW)

Partial load and idle fell with full load, by 10.1% and 8.4%, but less than full load, so both ratios rose.
Their largest lines are the ungated trunk and leakage, which the gates do not reach.

Breakdown at full load, mW
--------------------------

.. list-table::
   :header-rows: 1

   * - Line
     - 1.3 (r20 netlist)
     - 1.4 (r22)
   * - 1a clock buffers and inverters
     - 3.265
     - 2.116
   * - 1b explicit clock gates
     - 0.051
     - 0.081
   * - 1c inferred clock gates
     - 1.536
     - 0.615
   * - 1d clock wires
     - 0.726
     - 0.690
   * - 2 register clock pins
     - 2.342
     - 2.345
   * - 3 register data
     - 1.476
     - 1.503
   * - 4 logic
     - 3.608
     - 3.495
   * - 5 leakage
     - 0.390
     - 0.271
   * - Total
     - 13.393
     - 11.115

The 1.3 column is the breakdown of the 1.3 netlist rebuilt from commit ccef014 at the start of this work (the same totals as r20).
In 1.4 the row-group gates open in at most 7.8% of full-load cycles, and each entry and head gate in 0% or 50% of them.
Every store write in the three windows is still thrown away (1,599 a node at full load), since the entries are written in every cycle in which a push is possible.

Shares of the fixes
-------------------

Each step is a trial layout of the whole flow, measured by ``make check-power``.

.. list-table::
   :header-rows: 1

   * - Step
     - Flow
     - Full load (mW)
     - Leakage (mW)
     - SLVT cells
   * - 1.3 netlist and flow
     - ccef014
     - 13.393
     - 0.390
     - 2,075
   * - ECO setup margin 40 ps, threshold recovery
     - 408543f, 1.3 netlist
     - 13.154
     - 0.271
     - 936
   * - Row-group, entry and head gates
     - 73638d0 with the 1.4 RTL of 3c0e809
     - 11.081
     - 0.303
     - 1,124
   * - Clock gates on RVT, RVT tree
     - bc965c5 with the same RTL
     - 11.215
     - 0.260
     - 1,186
   * - Release 1.4
     - b2e87e4 (r22)
     - 11.115
     - 0.271
     - 1,171

The gates took the clock lines down by 2.07 mW at full load.
The trees below the 24 entry and head gates doubled the tree's cells, which raised leakage above its target until the gates and the tree were moved to RVT.
Repair's own power recovery was tried at 40 ps in a trial on the 1.4 RTL: it sized 1,836 cells down, whose new wires took setup from 40 to 27.9 ps, and it found no room with 20 ps in hand, so the ECO raises thresholds alone.
A store write only with a push closed timing (+61.9 ps at SS) but left the release proof without a relation between the registers, so it was taken out.

Figures that moved more than 2% against r20
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r20)
     - 1.4 (r22)
     - Cause
   * - Setup at SS
     - +82.7 ps
     - +41.9 ps
     - The ECO's setup margin is 40 ps, where it was 80 ps, and threshold recovery spends the slack above it.
   * - Hold at FF
     - +2.9 ps
     - +5.07 ps
     - The ECO mends hold on OpenROAD's timer, whose 5 ps margin is the sign-off's.
   * - Total power
     - 27.96 mW
     - 25.58 mW
     - The gates below the state and queue gates, and leakage recovery.
   * - Clock power (sign-off)
     - 5.61 mW
     - 3.42 mW
     - The same gates: an edge reaches 16 group gates in place of 256 row gates, and one entry tree in place of 352 inferred gates.
   * - Wire length
     - 478,632 um
     - 506,352 um (+5.8%)
     - The clock tree has 891 buffers in place of 394, and the 24 entry and head gates each drive a tree of 304 flops.
   * - Timed endpoints
     - 64,610
     - 62,680 (-3.0%)
     - The queue entries have no enables, so 1,056 inferred gates and their enable ends are gone.
   * - Static IR drop, VSS
     - 0.87%
     - 1.14%
     - The hot spot moved to a cell near (57.0, 55.6) um; both rails stay under 2.4%.

The cells (63,237 without fill), cell area (+0.2%), synthesized cells (+0.4%) and utilization (58.6%) moved less than 2%.

Clock tree and hold
-------------------

The tree of ``clk`` has 891 buffers and inverters (93 on the ungated trunk), a mean insertion of 397.6 ps at the flops at SS and a spread of 63.9 ps, where 1.3 had 394, 344.4 ps and 46.6 ps.
The ECO added seven delay cells at seven ends in two rounds, and OpenROAD's timer read the saved layout at +17.593 ps on the event port, +36.321 ps on the configuration port and +5.070 ps at the worst end at FF in ``func``.
The sign-off's ``sta.tsv`` of the same corner reads +17.593, +36.321 and +5.070 ps.
The threshold recovery took 7,791 steps, took back 277 in two rounds, and ended at +40.0 ps on the ECO's wires.

Not checked or open
-------------------

- The release run from a clean clone has not been made, so 1.4 is not signed off as a release.
- The spare check fails on ``u_egress``: its one free-running register, ``push_possible``, lay 20.2 um from the nearest spare flop at global placement and 28.9 um after routing, beyond the 19.872 um pitch. The nearest cluster on the grid can lie up to about 20.7 um away measured along both axes, so the spare placement has to give such a unit a closer flop, or the check's reach has to be derived from the grid.
- The worst-path report, the views, the IR maps and the metal trial were not run on this layout.
- The release faults are planted only at a release, so none ran here.
