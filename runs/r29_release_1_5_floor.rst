r29: record sign-off of the 1.06 GHz engine with the ECO's setup floor at 25 ps
==============================================================================

The 1.06 GHz engine ``cep_top`` (``ID`` 0x4345_5007) of run r27, with the post-route ECO's setup floor lowered from 40 to 25 ps (specification, section Setup margin and leakage recovery).
``make signoff-grade SIGNOFF_FLAGS=--record`` ran in a clone of commit bdb927f with its own build folder, whose stages up to the resize after placement came from a build of the same sources (a trial of the floor in a clone with the same change uncommitted); the clock tree and every later stage ran in the clone.
It wrote the engine's rows of ``runs/signoff.csv`` in the clone, which commit db0c959 takes over.
The sign-off command took 32 minutes, and the whole run 90 minutes, beside CI's rehearsal and the end of run r28.

Cause
-----

In run r27 leakage at full load was 0.307 mW against release 1.4's target of 0.292 mW.
The SRAM's corner derates put the probe paths at the ECO's floor of 40 ps, so recovery kept 1,585 SLVT cells.
That floor held the record's window of 2% of the period and a second 2% for a faster grade that starts from the same slack, and the 1.2 GHz grade is a layout of its own since release 1.5.

Fix
---

``eco_setup_margin`` in ``flow/settings.tcl`` is 25 ps: the record's window of 18.9 ps and the 6 ps by which the flow's extraction read setup above the sign-off's on the 1.2 GHz grade in run r28 (+8.0 against +2.0 ps).
The grade keeps its own 20 ps from ``flow/settings_1200.tcl``, and a rebuild of the grade at commit ce97ff7 gave r28's routed DEF byte for byte (sha256 65054a5c...).

.. code-block:: text

   eco: worst setup 37.3 ps against 25
   recover: 12226 data cells on SLVT or LVT, 12147 threshold steps taken, 2957 refused
   recover: 9701 cells changed, 217 restored, worst setup 25.0 ps
   eco: hold repair: 52 delay cells at 52 ends in 2 rounds
   5_2_final: cells 62400 without fill, SLVT 1435 (2.5%); func_slow setup WNS 24.2 ps; func_fast hold WNS 4.4 ps

Sign-off
--------

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=50969 cell_area_um2=10249 wire_length_um=5.0048e+05 power_mw=25.308 period_ns=0.943
            setup_slack_ns=0.022717 hold_slack_ns=0.005126 timed_endpoints=62680

The clone lay outside the project's folder, where the lock check finds no locked files to compare, so it was not applicable in this run; the locked files are unchanged since run r27, whose lock check passed, and ``signoff lock`` passes on the final commit.

The own checks that followed, every one to its end:

.. code-block:: text

   four-state: PASS, ID reads 43455007
   clock-report, eco-corners, check-floorplan, check-scan, check-enables, check-bist, check-spares: PASS
   check-power: PASS, full load 10.852 mW, idle 10.4%, partial_load 36.6%, leakage 0.2917 mW
   check-shares: gated flops 99.5% (15,077 of 15,146), SLVT 2.5% (1,435 of 57,716 cells)
   power-breakdown: PASS, lines add up to the power check's totals within 0.1%
   equiv: PASS (synthesis 1,371 of 1,371, routed 35,007 of 35,007 compare points; 115 unpaired, the spares)
   netlist-bench: PASS (registers)
   worst-paths: PASS, setup at SS +22.717 ps, hold at FF +5.126 ps, event port's hold +8.765 ps
   views: PASS, 27 ports meet their budgets (setup at SS from 62.5 ps on m_axis_match_tready, hold at FF from 29.3 ps)
   pins-unchanged: PASS, 517 pins as doc/cep_top_pins.csv gives them
   ir-maps: PASS, VDD 0.84%, VSS 1.12% at 25.49 mW, 14.76 mW in the SRAMs
   metal-trial: PASS; one net routed again, every cell unchanged, its sign-off with the frozen check
                passes (16 checks), the spare check passes, ID reads 0x4345_5087, the unchanged netlist fails

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (floor 40 ps)
     - This run (floor 25 ps)
   * - Setup at SS, sign-off
     - +38.6 ps
     - +22.7 ps
   * - Hold, sign-off
     - +5.13 ps
     - +5.13 ps
   * - Total power at full load, sign-off (goal at most 26.6 mW)
     - 25.34 mW
     - 25.31 mW
   * - Standard-cell power at full load (1.4's target at most 12.05 mW)
     - 10.883 mW
     - 10.852 mW
   * - Leakage at full load (1.4's target at most 0.292 mW)
     - 0.3067 mW, 1,585 SLVT cells
     - 0.2917 mW, 1,435 SLVT cells
   * - Idle and partial load against full load
     - 10.5% and 36.6%
     - 10.4% and 36.6%

Leakage meets 1.4's target with 0.3 uW to spare, which the own power check prints as 0.292 mW.
The margin is that thin because the floor was set from the record window and the extraction gap, not from the leakage, and a later change that puts more paths at the floor would miss the target again.

Not run in r29: the release faults (a record run plants none) and a release run from a clean clone.
