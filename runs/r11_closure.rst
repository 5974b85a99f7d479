r11: layout of the fixed RTL and its whole sign-off
===================================================

The layout was built from commit 9ffc06a (RTL of commit c1a2382) with ``make final image`` on the frozen outline, and ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command and every own check on it.
Synthesis gave 51,148 cells (the sign-off command counts 51,136), which start at 52.9% of the frozen core.
The flow took 3 minutes 55 seconds on 8 threads, and the sign-off command about 34 minutes.

.. image:: images/r11_placed.png
   :width: 600
   :alt: Placed cells and banks of r11, without wires

The logic fills the upper field under the stream pins and runs down the channels between the nodes' bank columns to the south edge.
The whitespace lies in the lower part of the channel inside each node's pair of bank columns and in a few pockets of the upper field.

Detailed routing ended with no violation and no antenna violation.
The ECO stage found one fast-corner hold miss of -1.5 ps after routing and mended it with 24 delay cells and 3 resized cells, routing 54 nets again:

.. code-block:: text

   cells added 24, resized 3, moved 0, wired anew 24, removed 0; nets routed again 54
   func_slow setup 66.0 -> 66.0 ps, hold 5.2 -> 20.9 ps
   func_fast setup 265.9 -> 265.9 ps, hold -1.5 -> 5.3 ps

``make eco-corners`` then timed that database at each corner alone: func_slow setup +66.0 ps and hold +20.9 ps, func_fast setup +264.1 ps and hold +5.3 ps.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.88667 % (at most 2.4), 5.59 mV at _081768_ (179.253, 72.63)
           drop/VSS 0.87587 % (at most 2.4), 5.52 mV at clkbuf_0__015856_ (15.066, 101.52)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   figures: ... synth_cells=51136 die_area_um2=33844 core_area_um2=32251 cell_area_um2=10272
            wire_length_um=4.9157e+05 power_mw=28.644 period_ns=0.943 setup_slack_ns=0.074369 hold_slack_ns=0.004972
   SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and static IR drop are now read over the full-load run's steady window (990.9 to 4006.6 ns), so they rose from r08's whole-run 24.03 mW to 28.64 mW, of which the SRAMs take 14.77 mW at the specified access energy.
Those figures are estimates, and paths that touch the SRAMs are timed on their typical view with a 10% derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (r07 layout)
     - r11
   * - Cells without fill
     - 68,266
     - 61,154
   * - Utilization of the core
     - 60.3%
     - 58.4%
   * - Setup slack, sign-off (ps)
     - +43.2
     - +74.4
   * - Hold slack, sign-off (ps)
     - +9.2
     - +5.0
   * - SLVT share
     - 3.2%
     - 5.2%
   * - Full-load standard-cell power (mW)
     - 14.78
     - 14.12
   * - Idle and partial-load ratios
     - 10.9%, 34.3%
     - 10.5%, 33.9%
   * - Static IR drop, VDD and VSS
     - 0.735%, 0.725% (whole run)
     - 0.887%, 0.876% (window)
   * - Scan chain lengths
     - 1,897 and 1,898
     - 1,885 and 1,886
   * - Mean clock insertion and spread at the flops, SS
     - 350.8 ps, 38.1 ps
     - 351.7 ps, 39.4 ps

The SLVT share rose from 3.2% to 5.2% because setup repair before the tree chose more SLVT cells on this netlist; it stays far under the specification's 28%.
Hold at the fast corner is the figure with least room, +5.0 ps, which the ECO's 5 ps hold margin sets.
