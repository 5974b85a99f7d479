r28: record sign-off of the 1.2 GHz grade with the interface mends and the SRAM's corner derates
=============================================================================================

The grade ``cep_top_1200`` (``ID`` 0x4345_5006) at 833 ps, with the RTL and constraints of run r27: the four interface mends of review rows K1 to K4 and the SRAM's corner derates of row K5.
``make GRADE=1200 build/flow_1200/5_2_final.odb`` built the layout at commit e134006, whose flow inputs later commits leave as they are (no stage ran again), and ``make GRADE=1200 signoff-grade SIGNOFF_FLAGS=--record`` then ran in the working checkout after r27's sign-off command, started at commit 6061dbb, and wrote the grade's rows of ``runs/signoff.csv`` (commit ce445cd).

Cause and fix
-------------

Run r27 gives the faults, the derates and their effect on the layouts of commit 198817d, where the grade fell from +21.7 to -109.1 ps of setup at SS.
With the derates read from synthesis on, the grade's new layout needed repair to close:

.. code-block:: text

   2_1_place_global: func_slow setup WNS -152.6 ps, TNS -82590.6 ps
   3_2_repair_timing: func_slow setup WNS -41.2 ps, TNS -349.8 ps
   4_1_route_global: func_slow setup WNS -14.8 ps, TNS -69.6 ps
   4_2_route_detailed: func_slow setup WNS 2.5 ps, TNS 0.0 ps; hold WNS -3.3 ps
   eco: worst setup 2.5 ps against 20
   eco: setup repair 0 cells added, 138 resized, 2 moved; 323 nets routed again
   recover: 17240 data cells on SLVT or LVT, 18615 threshold steps taken, 5452 refused; worst setup 9.4 ps
   eco: hold repair: 35 delay cells at 35 ends in 2 rounds
   5_2_final: func_slow setup WNS 8.0 ps; func_fast hold WNS 2.9 ps (the flow's extraction)

Sizing took the bank reads from +2.5 to +8.0 ps on the flow's extraction and no further, so the grade ends below its ECO margin of 20 ps.
Every one of its 400 worst setup ends at SS is a bank read of the probe (from +2.0 ps, median +7.8 ps, OpenROAD's timer through the setup-class scripts), the bank's clock-to-output at SS being 370.6 ps under the derates.

Sign-off
--------

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=51460 cell_area_um2=10383 wire_length_um=5.1707e+05 power_mw=29.331 period_ns=0.833
            setup_slack_ns=0.002031 hold_slack_ns=0.005008 timed_endpoints=62680 exceptions=8 multicycles=3
   power: the workload test=full_load runs clk at 0.832 ns, and the mode func signs it off at 0.833 ns
   slack: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   clocks: slew at TT 43.718 ps (at most 60); clk port registers within 16.2 ps of the mean at SS
   ir: VDD 0.899 %, VSS 0.899 % (at most 2.4)
   mutants: 26 of 30 and 15 of 20 (control)
   rtl: 14,956 of 15,096 next states proved, 0 differences in 64 random runs of 20,000 cycles

The own checks that followed, every one to its end:

.. code-block:: text

   four-state: PASS, ID reads 43455006
   clock-report, check-floorplan, check-scan, check-enables, check-bist, check-spares: PASS
   eco-corners: FAIL, shift_fast hold -3.1 ps on the router's timer (below)
   check-power: PASS, full load 12.952 mW, idle 11.9%, partial_load 38.1%
   check-shares: gated flops 99.5% (15,077 of 15,146), SLVT 4.8% (2,820 of 58,903 cells)
   power-breakdown: PASS, lines add up to the power check's totals within 0.1%
   equiv: PASS (synthesis 1,371 of 1,371, routed 35,007 of 35,007 compare points)
   netlist-bench: PASS (registers_1200)
   worst-paths: PASS, setup at SS +2.031 ps, hold at FF +5.008 ps, event port's hold +11.373 ps
   views: PASS, 27 ports meet their budgets (setup at SS from 42.0 ps on m_axis_match_tready, hold at FF from 27.2 ps)
   pins-unchanged: PASS, 517 pins as doc/cep_top_pins.csv gives them
   ir-maps: PASS, VDD 0.95%, VSS 0.93% at 29.55 mW, 16.74 mW in the SRAMs
   metal-trial: PASS; one net routed again, every cell unchanged, its sign-off with the frozen check
                passes (16 checks), ID reads 0x4345_5086, the unchanged netlist fails

``make GRADE=1200 eco-corners`` times the ECO's database with the router's timer and its own extraction, one corner a session, and fails on any negative slack.
It read shift-mode hold at FF of -3.1 ps from ``m_axis_match_tready`` into ``u_stats.match_step``, -1.9 ps on the scan input of ``u_node3.u_state.gen_row[83].state[0]`` and -1.2 ps from ``s_axil_wdata[18]``.
The sign-off reads at least +5.008 ps of hold in every mode and corner, +6.995 ps on ``m_axis_match_tready`` in shift at TT, and the ECO's hold repair, on OpenROAD's timer from the DEF, read at least +5.0 ps in both modes at both corners.
On the port paths the router's timer counts the input's reference at 188.2 ps against a capture at 237.5 ps, the gap of review row I5.
The miss stands in ``signoff/pending``.

Results against run r26
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (SRAM 10% derate)
     - This run
   * - Setup at SS, sign-off
     - +21.7 ps
     - +2.0 ps, on a bank read of the probe
   * - Hold, sign-off
     - +5.08 ps
     - +5.01 ps
   * - Total power at full load, sign-off (goal at most 30.1 mW)
     - 29.15 mW
     - 29.33 mW
   * - Standard-cell power at full load
     - 12.764 mW
     - 12.952 mW
   * - Leakage at full load
     - 0.318 mW, 1,515 SLVT cells
     - 0.446 mW, 2,820 SLVT cells
   * - Idle and partial load against full load
     - 10.6% and 37.2%
     - 11.9% and 38.1%
   * - Clock tree, mean insertion and spread at SS
     - 728 buffers, 399.7 and 52.6 ps
     - 704 buffers, 405.1 and 57.1 ps
   * - Hold delay cells of the ECO
     - 75
     - 35
   * - Cell area
     - 10,384 um2
     - 10,383 um2

The derates cost the grade 128 uW of leakage, since repair and recovery keep every probe path on faster cells, and leakage, which the gates do not cut, raises the idle and partial-load ratios.

Not run in r28: the release faults (a record run plants none) and a release run from a clean clone.
