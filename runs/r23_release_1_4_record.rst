r23: record sign-off of release 1.4 with the planned clock tree
===============================================================

Release 1.4 (ID 0x4345_5005) with a spare flop of its own beside each unit on the free-running clock and the clock tree of the specification's plan (sections Spare flops of the units, Clock tree plan, Clock tree attempts).
``make signoff SIGNOFF_FLAGS=--record`` ran at commit 8ae32ae in a clone of its own, into which nothing was merged while it ran, and wrote the figures of ``runs/signoff.csv`` (commit 46525ae).
Its ``build/flow`` was a copy of the flow that the same commit had built in another checkout, so the run rebuilt no stage and judged that layout.

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=51205 cell_area_um2=10202.9 wire_length_um=504724 power_mw=25.2804
            setup_slack_ns=0.039806 hold_slack_ns=0.005002 timed_endpoints=62680
   clocks: slew at TT 44.879 ps (at most 60); port registers within 17.7 ps of the mean (at most 47.15)
   ir: VDD 1.1616 %, VSS 0.9519 % (at most 2.4)

The own checks that followed, every one to its end:

.. code-block:: text

   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan: PASS
   check-power: PASS, full load 10.807 mW, idle 10.8% (at most 15%), partial_load 36.8% (at most 40%)
   power-breakdown: PASS, the lines add up to the power check's totals within 0.1%
   check-shares: gated flops 99.5% (15,075 of 15,146), SLVT 2.4% (1,405 of 57,476 cells)
   check-enables, check-bist, netlist-bench: PASS
   check-spares: PASS, each of nine units with its own free-running spare flop, 0 findings
   equiv: PASS (routed: 35,007 of 35,007 compare points; 115 unpaired, exactly the spare flops and gates)
   release-equiv: PASS (1,155 of 1,155 and 1,371 of 1,371 compare points, 180 s)
   worst-paths: PASS, event port's worst hold at FF in func +7.4 ps (s_axis_evt_tdata[182])
   views: PASS, 27 ports meet their budgets (setup at SS from 73.0 ps, hold at FF from 25.6 ps)
   ir-maps: PASS, VDD 1.171%, VSS 0.928%
   metal-trial: PASS; frozen, timing, routing, drc, lvs and the rest of its sign-off pass; one net routed
                again, every cell unchanged; the spare check passes on the result; ID reads 0x4345_5085,
                and the unchanged netlist fails against it

The whole run took 163 minutes, with the CI run and the release run sharing the machine for most of it.

Power targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 (r20)
     - r22
     - 1.4 (r23)
   * - Standard-cell power at full load, own power check
     - at most 12.05 mW
     - 13.393 mW
     - 11.115 mW
     - 10.807 mW (-19.3% against 1.3)
   * - Total power at full load, sign-off
     - at most 26.6 mW
     - 27.96 mW
     - 25.58 mW
     - 25.28 mW
   * - Leakage at full load, own power check
     - at most 0.292 mW
     - 0.390 mW, 2,075 SLVT cells
     - 0.271 mW, 1,171 SLVT cells
     - 0.287 mW, 1,405 SLVT cells
   * - Idle, share of full load
     - at most 15%
     - 10.6% (1.425 mW)
     - 11.8% (1.306 mW)
     - 10.8% (1.169 mW)
   * - Partial load, share of full load
     - at most 40%
     - 34.3% (4.596 mW)
     - 37.2% (4.131 mW)
     - 36.8% (3.978 mW)

Breakdown, mW at SS
-------------------

.. list-table::
   :header-rows: 1

   * - Line
     - 1.3 full
     - r22 full
     - r23 full
     - 1.3 partial
     - r22 partial
     - r23 partial
     - 1.3 idle
     - r22 idle
     - r23 idle
   * - 1a clock buffers and inverters
     - 3.265
     - 2.116
     - 1.876
     - 1.075
     - 0.952
     - 0.810
     - 0.503
     - 0.511
     - 0.375
   * - 1b explicit clock gates
     - 0.051
     - 0.081
     - 0.081
     - 0.026
     - 0.034
     - 0.033
     - 0.016
     - 0.017
     - 0.016
   * - 1c inferred clock gates
     - 1.536
     - 0.615
     - 0.594
     - 0.425
     - 0.214
     - 0.208
     - 0.037
     - 0.026
     - 0.026
   * - 1d clock wires
     - 0.726
     - 0.690
     - 0.673
     - 0.280
     - 0.297
     - 0.285
     - 0.144
     - 0.155
     - 0.140
   * - 2 register clock pins
     - 2.342
     - 2.345
     - 2.368
     - 0.726
     - 0.724
     - 0.736
     - 0.197
     - 0.196
     - 0.200
   * - 3 register data
     - 1.476
     - 1.503
     - 1.501
     - 0.454
     - 0.462
     - 0.463
     - 0.031
     - 0.035
     - 0.033
   * - 4 logic
     - 3.608
     - 3.495
     - 3.428
     - 1.212
     - 1.172
     - 1.150
     - 0.073
     - 0.076
     - 0.070
   * - 5 leakage
     - 0.390
     - 0.271
     - 0.287
     - 0.398
     - 0.276
     - 0.294
     - 0.424
     - 0.290
     - 0.309
   * - Total
     - 13.393
     - 11.115
     - 10.807
     - 4.596
     - 4.131
     - 3.978
     - 1.425
     - 1.306
     - 1.169

The 1.3 columns are the breakdown of the 1.3 netlist rebuilt from commit ccef014 (the totals of r20).
Lines 1a and 1d, which the tree's goal names, come to 2.549 mW at full load and 1.094 mW at partial load, against 2.806 and 1.249 mW in r22.
The ungated trunk holds 0.375 mW in every run (lines 1a and 1d), against 0.513 mW in r22 and 0.482 mW in 1.3.

Clock tree
----------

.. list-table:: Tree of ``clk``, routed, ``make clock-report``
   :header-rows: 1

   * - Figure
     - 1.3 (r20)
     - r22
     - 1.4 (r23)
   * - Buffers and inverters
     - 394
     - 891
     - 628
   * - On the ungated trunk
     - 82
     - 93
     - 53
   * - Below gates
     - 312
     - 798
     - 575
   * - Mean insertion at the flops, SS
     - 344.4 ps
     - 397.6 ps
     - 399.9 ps
   * - Spread at the flops, SS
     - 46.6 ps
     - 63.9 ps
     - 55.9 ps
   * - Delay cells of the ECO's hold repair
     - not recorded
     - 7
     - 111

The leaves aim at 70 ps at SS (the sign-off reads 44.9 ps at TT against 60 ps), the fifth of five attempts in the specification, section Clock tree attempts.
The goal of a mean insertion of at most 344.4 ps is missed; the same section gives the branch that sets it.
The ECO repaired setup on 68 cells to 40.0 ps, took 10,549 threshold steps and took back 448 in two rounds, and added 111 delay cells at 111 ends, 109 of them short at FF in ``func``, of which 39 on the event port's input registers; its second hold round found no end left.
OpenROAD's timer read the saved layout at +7.372 ps on the event port, +28.647 ps on the configuration port and +5.002 ps at the worst end at FF in ``func``.
The sign-off's ``sta.tsv`` of the same corner reads +7.372, +28.647 and +5.002 ps.
The worst-path report reads the event port at +7.4 ps, to its one decimal (row I5).

Figures that moved more than 2% against r22
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
     - Cause
   * - Setup at SS
     - +41.9 ps
     - +39.8 ps (-5.0%)
     - The ECO repairs to 40 ps and its threshold recovery spends what lies above; r22 ended 1.9 ps above the margin, r23 0.2 ps below it on the sign-off's extraction.
   * - Standard-cell power at full load
     - 11.115 mW
     - 10.807 mW (-2.8%)
     - The clock tree: lines 1a and 1d fall by 0.257 mW, line 4 by 0.067 mW (not traced further), and leakage rises by 0.016 mW.
   * - Leakage
     - 0.271 mW
     - 0.287 mW (+5.9%)
     - 1,405 SLVT cells against 1,171, since timing repair left 3,511 at route against 2,693 (setup 25.2 against 42.1 ps before the ECO).
   * - Idle power
     - 1.306 mW
     - 1.169 mW (-10.5%)
     - The ungated trunk's buffers and wires (0.375 against 0.513 mW).
   * - Partial-load power
     - 4.131 mW
     - 3.978 mW (-3.7%)
     - Lines 1a and 1d (1.094 against 1.249 mW).
   * - Clock buffers
     - 891
     - 628 (-29.5%)
     - Leaves at 70 ps in place of 37.5 ps drive more flops each.
   * - Mean insertion, spread
     - 397.6, 63.9 ps
     - 399.9, 55.9 ps (-12.5% spread)
     - The same tree shape with fewer, slower leaves.
   * - Hold at FF, worst end
     - +5.070 ps
     - +5.002 ps
     - Both are the ECO's 5 ps margin; the event port fell from +17.593 to +7.372 ps, mended by the ECO.
   * - Static IR drop
     - VDD 0.75%, VSS 1.14%
     - VDD 1.16%, VSS 0.95%
     - The worst VDD point is now a root buffer of the tree (``clkbuf_0__015920_`` at 137.1, 78.6 um); both rails stay under 2.4%.
   * - Cell area
     - 10,347 um2
     - 10,203 um2 (-1.4%)
     - Fewer tree buffers.

The wire length (504,724 um, -0.3%), synthesized cells and timed endpoints moved less than 2%.

Not checked or open
-------------------

- The tree's insertion goal (at most 344.4 ps) is missed, after five attempts.
- The figures of 1.3's ECO hold cells were not recorded in r20 and are not given.
- The worst-path report prints one decimal, so its agreement with the ECO stage and the sign-off is shown to 0.05 ps.
