r27: record sign-off of the 1.06 GHz engine with the interface mends and the SRAM's corner derates
===============================================================================================

The 1.06 GHz engine ``cep_top`` (``ID`` 0x4345_5007) at 943 ps, with the four interface mends of review rows K1 to K4 and the SRAM's corner derates of row K5 (specification, sections Clear sequence and the ports, and SRAM timing derates).
``make build/flow/5_2_final.odb`` built the layout at commit e134006, whose flow inputs later commits leave as they are (no stage ran again), and ``make signoff-grade SIGNOFF_FLAGS=--record`` then ran in the working checkout, started at the same commit with documentation edits not yet committed, and wrote the engine's rows of ``runs/signoff.csv`` (commit 6061dbb).
The sign-off command took 34 minutes, and the whole run with the own checks and the metal trial 84 minutes.

Cause
-----

A simulation of commit 198817d against the interface document found four faults at the ports: the AXI4-Lite readies high in the first cycles of a clear, the beat at a CTRL write judged with the new ENABLE, entries of events in flight outliving the clear of a rising ENABLE, and the event port open in the first cycle of a configuration reset.
The SRAM's timing view is typical only, and its 10% derate timed a bank read about 80 ps short of the kit's own SS ratio.
Each mend reaches the RTL or the constraints of both grades, so both grades were built again (this run and run r28).

Before the new layouts were built, the layouts of 198817d were timed on OpenROAD's timer with the new derates, extracted once a grade:

.. list-table:: Setup at SS in ``func`` on the layouts of 198817d
   :header-rows: 1

   * - Layout
     - 10% derate
     - Corner derates
     - Failing ends
     - Total negative slack
     - Worst bank input
   * - 1.06 GHz (r23)
     - +39.8 ps
     - -89.1 ps
     - 2,949
     - -131.7 ns
     - -3.3 ps
   * - 1.2 GHz (r26)
     - +21.7 ps
     - -109.1 ps
     - 3,578
     - -270.4 ns
     - -21.2 ps

Every probe path lost 130.8 ps, the bank's clock-to-output going from 239.8 to 370.6 ps, and hold at FF did not move.

Fix
---

The RTL closes the configuration port from the first cycle of every clear, keeps the enable of its acceptance cycle with each beat, drains the engine before the clear of a rising ENABLE, and takes the configuration reset into the event ready register at configuration edges, with a two-cycle setup relation in the constraints.
The 1.06 GHz engine reads revision 0x07, since its ports now differ from release 1.4's.
The derates are 1.70 and 0.62 on the macro's delays and 1.92 and 1.10 on its checks, from the kit's flop corner ratios (``scripts/corner_ratios.py``).
The flow reads them from synthesis on, and the new layout met setup at every stage after repair:

.. code-block:: text

   2_1_place_global: func_slow setup WNS -76.4 ps, TNS -19626.6 ps
   3_2_repair_timing: func_slow setup WNS 31.7 ps, TNS 0.0 ps; hold WNS 8.8 ps
   4_2_route_detailed: func_slow setup WNS 37.3 ps, TNS 0.0 ps; hold WNS 5.0 ps
   eco: worst setup 37.3 ps against 40
   eco: hold repair: 52 delay cells at 52 ends in 2 rounds
   recover: 9382 cells changed, 143 restored, worst setup 40.0 ps
   5_2_final: func_slow setup WNS 38.4 ps; func_fast hold WNS 4.4 ps (the flow's extraction)

Sign-off
--------

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=50969 cell_area_um2=10249 wire_length_um=5.0048e+05 power_mw=25.34 period_ns=0.943
            setup_slack_ns=0.038578 hold_slack_ns=0.005126 timed_endpoints=62680 exceptions=8 multicycles=3
   exceptions: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths at constraints/cep_top_func.sdc:73, 74
   slack: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   clocks: slew at TT 43.626 ps (at most 60); clk port registers within 21.6 ps of the mean at SS
   ir: VDD 0.821 %, VSS 0.998 % (at most 2.4)
   mutants: 26 of 30 and 15 of 20 (control), as in 1.4
   rtl: 14,940 of 15,096 next states proved, 0 differences in 64 random runs of 20,000 cycles

The two multicycle lines are the event ready register's path from ``s_axil_aresetn``; the four-state run is their check (below).

The own checks that followed, every one to its end:

.. code-block:: text

   four-state: PASS, ID reads 43455007, 1,736 core edges with s_axil_aresetn unknown, no handshake in a clear
   clock-report, eco-corners, check-floorplan, check-scan, check-enables, check-bist, check-spares: PASS
   check-power: PASS, full load 10.883 mW, idle 10.5%, partial_load 36.6%
   check-shares: gated flops 99.5% (15,077 of 15,146), SLVT 2.7% (1,585 of 57,716 cells)
   power-breakdown: PASS, lines add up to the power check's totals within 0.1%
   equiv: PASS (synthesis 1,371 of 1,371, routed 35,007 of 35,007 compare points)
   netlist-bench: PASS (registers)
   worst-paths: PASS, setup at SS +38.578 ps, hold at FF +5.126 ps, event port's hold +8.765 ps
   views: PASS, 27 ports meet their budgets (setup at SS from 70.2 ps on m_axis_match_tready, hold at FF from 29.3 ps)
   pins-unchanged: PASS, 517 pins as doc/cep_top_pins.csv gives them
   ir-maps: PASS, VDD 0.84%, VSS 1.12% at 25.52 mW, 14.76 mW in the SRAMs
   metal-trial: PASS; one net routed again, every cell unchanged, its sign-off with the frozen check
                passes, the spare check passes, ID reads 0x4345_5087, the unchanged netlist fails

The release proof against 1.4 and the check of 1.4's DEF no longer run, since the ports' function changed; both hold up to commit 198817d.

Results against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r23)
     - This run
   * - Setup at SS, sign-off
     - +39.8 ps
     - +38.6 ps, on a bank read of the probe
   * - Hold, sign-off
     - +5.00 ps
     - +5.13 ps
   * - Total power at full load, sign-off (goal at most 26.6 mW)
     - 25.28 mW
     - 25.34 mW
   * - Standard-cell power at full load (1.4's target at most 12.05 mW)
     - 10.807 mW
     - 10.883 mW
   * - Leakage at full load (1.4's target at most 0.292 mW)
     - 0.287 mW, 1,405 SLVT cells
     - 0.307 mW, 1,585 SLVT cells (missed)
   * - Idle and partial load against full load
     - 10.8% and 36.8%
     - 10.5% and 36.6%
   * - Clock tree, mean insertion and spread at SS
     - 628 buffers, 399.9 and 55.9 ps
     - 660 buffers, 404.1 and 59.8 ps
   * - Hold delay cells of the ECO
     - 111
     - 52
   * - Cell area
     - 10,203 um2
     - 10,249 um2

Leakage misses 1.4's target by 15 uW.
The derates put the probe paths at the ECO's 40 ps floor, so repair left them on faster cells and the recovery kept 180 SLVT cells more than in r23 (11,523 threshold steps taken, 3,392 refused, against 2,697 refused in r23).
The floor of 40 ps held the record's window of 2% of the period and a second 2% for a faster grade that starts from the same slack.
The 1.2 GHz grade is now a layout of its own, so that second share has no use, and run r29 rebuilt this engine with a floor of 25 ps.

Not run in r27: the release faults (a record run plants none) and a release run from a clean clone.
