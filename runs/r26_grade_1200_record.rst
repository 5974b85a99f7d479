r26: record sign-off of the 1.2 GHz grade
=========================================

The grade ``cep_top_1200`` (``ID`` 0x4345_5006) at 833 ps, with 1.4's clock tree and placement and the grade's ECO margin of 20 ps (specification, section Release 1.5: the 1.2 GHz grade).
``make GRADE=1200 build/flow_1200/5_2_final.odb image`` built the layout at commit 1798bbc in 38 minutes, and ``make GRADE=1200 signoff-grade SIGNOFF_FLAGS=--record`` then ran in the working checkout, started at commit 7d04c60 with documentation edits not yet committed, and wrote the grade's rows of ``runs/signoff.csv`` (commit 9189e9d).

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=52134 cell_area_um2=10384 wire_length_um=5.1435e+05 power_mw=29.153 period_ns=0.833
            setup_slack_ns=0.021735 hold_slack_ns=0.00508 timed_endpoints=62680
   power: the workload test=full_load runs clk at 0.832 ns, and the mode func signs it off at 0.833 ns
   clocks: slew at TT 43.97 ps (at most 60); port registers within 20.4 ps of the mean (at most 41.65)
   ir: VDD 0.826 %, VSS 0.939 % (at most 2.4)
   mutants: 26 of 30 and 15 of 20 (control), the same draw and verdicts as 1.4

The own checks that followed, every one to its end:

.. code-block:: text

   four-state: PASS, ID reads 43455006
   clock-report, eco-corners, check-floorplan, check-scan, check-enables, check-bist, check-spares: PASS
   check-power: PASS, period 0.833 ns from design_1200.json, full load 12.764 mW, idle 10.6%, partial_load 37.2%
   check-shares: gated flops 99.5% (15,077 of 15,146), SLVT 2.6% (1,515 of 59,105 cells)
   power-breakdown: FAIL, 3198 cycles of clk in a window of 3194.2 periods
   equiv: PASS (routed: 35,007 of 35,007 compare points; 115 unpaired, exactly the spare flops and gates)
   release-equiv: PASS, the RTL of b19bdd4, ties at 0x06, and today's agree at every output and macro pin
   netlist-bench: PASS (registers_1200)
   worst-paths: PASS, setup at SS +21.7 ps, hold at FF +5.08 ps, event port's hold +18.4 ps
   views: PASS, 27 ports meet their budgets (setup at SS from 61.7 ps on m_axis_match_tready, hold at FF from 27.6 ps)
   ir-maps: PASS, VDD 0.89%, VSS 0.95% at 29.37 mW, 16.74 mW in the SRAMs
   metal-trial: PASS; frozen, timing, routing, drc, lvs and the rest of its sign-off pass (16 checks); one net routed
                again, every cell unchanged; the spare check passes on the result; ID reads 0x4345_5086,
                and the unchanged netlist fails against it

The breakdown failed its own consistency check: it held the run's clock count to the window over the design file's 833 ps within one cycle, and the locked testbench steps its clock in whole picoseconds (quarter, tenth and other fractions of the period), so 833 ps runs as 832 ps, 3.8 cycles over the 2,661 ns window.
Commit 402c612 holds the run's own period to the design file's within 0.5%, which a run at the other grade's period (12% away) still fails, and prints it.
Run again on r26's layout, the breakdown read 832.0 ps in every run and passed, its lines adding up to the power check's totals within 0.1%; with a design file and constraints at 853 ps it failed ("a period of 832.0 ps against the design file's 853 ps").
The power check and the sign-off judge the same 832 ps activity, so the power figures are those of a clock 0.12% faster than the grade's.

Power and leakage at the grade
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz (r23)
     - 1.2 GHz (r26)
   * - Total power at full load, sign-off
     - 25.28 mW (goal at most 26.6)
     - 29.15 mW (goal at most 30.1)
   * - Standard-cell power at full load, own power check
     - 10.807 mW
     - 12.764 mW
   * - Idle and partial load against full load
     - 10.8% and 36.8%
     - 10.6% and 37.2%
   * - Leakage at full load, own power check
     - 0.287 mW
     - 0.318 mW
   * - SLVT cells
     - 1,405
     - 1,515
   * - Clock lines 1a to 1d of the breakdown at full load
     - 3.223 mW
     - 3.847 mW
   * - Clock buffers, mean insertion and spread at SS
     - 628, 399.9 and 55.9 ps
     - 728, 399.7 and 52.6 ps
   * - Hold delay cells of the ECO
     - 111
     - 75

The grade's total power is 1.4's scaled by the clock ratio (28.6 mW) and 0.6 mW more, of which 31 uW is leakage.
The ECO's recovery took 11,937 threshold steps and refused 3,483 (r23: 2,697 refused), and kept every end at 20 ps. The worst end is a bank read, ``u_node3.u_bank2.u_ram/rd_out[2]`` to ``u_egress.free[1]``.

Not run in r26: release faults (the grade's configuration lists none), a release run from a clean clone, and the 1.06 GHz engine's sign-off command, whose routed DEF the same checkout rebuilt byte for byte (``make def-unchanged``: PASS).
