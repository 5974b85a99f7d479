Runs
====

Each row is one run of the flow or of the sign-off command that decided something.
Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV, the SRAM's derate and 28 ps of setup uncertainty, and hold is the worst of the slow and fast corners.
The SRAM's derate is 10% on its delays up to run r26, and from run r27 on the corner derates of the specification's section SRAM timing derates (1.70 and 0.62 on its delays, 1.92 and 1.10 on its checks).
The flow's own figures come from its stage reports, and the sign-off figures from ``report.json`` of the named run.
A record beside this table gives the cause and the fix for each run that changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - e4751e6
     - synthesis, EMIT_DEPTH 8
     - -3 (estimate)
     -
     -
     -
     -
     - 8,436
     - 50,564
     - ``r01_first_synthesis.rst``
   * - r02
     - 3671539
     - final GDS
     - +32.6
     - 0
     - +7.4
     - 0
     - 0
     - 10,503
     - 62,822
     - ``r02_first_layout.rst``
   * - r03
     - 3671539
     - whole sign-off of r02
     - +32.6 (flow)
     - 0
     - +7.4 (flow)
     -
     - 0
     - 10,503
     - 62,822
     - ``r03_first_signoff.rst``
   * - r04
     - 04da5f2
     - final GDS, power check
     - +32.3
     - 0
     - +9.9
     - 0
     - 0
     - 10,647
     - 64,331
     - ``r04_power_fix.rst``
   * - r05
     - 04da5f2
     - final GDS, port buffers
     - +90.6
     - 0
     - +8.4
     - 0
     - 3
     - 10,653
     - 64,223
     - ``r05_port_buffers.rst``
   * - r06
     - 04da5f2
     - final GDS, barred list kept
     - +5.0
     - 0
     - +2.5
     - 0
     - 0
     - 10,741
     - 64,617
     - ``r05_port_buffers.rst``
   * - r07
     - 04da5f2
     - final GDS, repair margins
     - +35.6
     - 0
     - +9.7
     - 0
     - 0
     - 11,024
     - 68,266
     - ``r05_port_buffers.rst``
   * - r08
     - 04da5f2
     - whole sign-off of r07, SIGNOFF PASS
     - +43.2 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 10,888 (sign-off)
     - 68,266
     - ``r08_signoff_pass.rst``
   * - r09
     - c1a2382
     - bench on RTL 04da5f2 (fails) and c1a2382 (passes)
     -
     -
     -
     -
     -
     -
     - 51,148 (synthesis)
     - ``r09_purge_stall.rst``
   * - r10
     - 04da5f2
     - final GDS, hold by cause and ECO stage (F9)
     - +41.4
     - 0
     - +5.2
     - 0
     - 0
     - 10,410
     - 61,127
     - ``r10_hold_by_cause.rst``
   * - r11
     - c1a2382
     - whole sign-off of the fixed RTL's layout, SIGNOFF PASS
     - +74.4 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 10,272 (sign-off)
     - 61,154
     - ``r11_closure.rst``
   * - r12
     - c1a2382
     - release run 1.0 from a clean clone, SIGNOFF PASS with faults
     - +74.4 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 10,272 (sign-off)
     - 61,154
     - ``r12_release.rst``
   * - r13
     - c1a2382
     - rebuild of release 1.0 (commit 2169c4b) to GDS, power check
     - +66.0 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - 0
     -
     - 61,154
     - ``r13_release_1_0_rebuild.rst``
   * - r14
     - d9acaf6
     - layout of release 1.1 with spares and its whole sign-off, SIGNOFF PASS
     - +77.7 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 10,383 (sign-off)
     - 61,993
     - ``r14_release_1_1_record.rst``
   * - r15
     - d9acaf6
     - metal-only change of the r14 layout (revision bit 0), 16 sign-off checks passed
     - +77.7 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 10,383 (sign-off)
     - 61,993
     - ``r15_metal_trial.rst``
   * - r16
     - d9acaf6
     - release run 1.1 from a clean clone, SIGNOFF PASS with faults
     - +77.7 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 10,383 (sign-off)
     - 61,993
     - ``r16_release_1_1.rst``
   * - r17
     - d9acaf6 and the 1.2 patch
     - sign-off of 1.1 and of the 1.2 metal change, recorded, SIGNOFF PASS for both
     - +77.7 (both)
     - 0
     - +4.4 (1.1), +3.9 (1.2)
     - 0
     - 0
     - 10,383 (both)
     - 61,993
     - ``r17_release_1_2_record.rst``
   * - r18
     - d9acaf6 and the 1.2 patch
     - release run of 1.1 and 1.2 from a clean clone, SIGNOFF PASS for both with faults
     - +77.7 (both)
     - 0
     - +4.4 (1.1), +3.9 (1.2)
     - 0
     - 0
     - 10,383 (both)
     - 61,993
     - ``r18_release_1_2.rst``
   * - r19
     - d9acaf6 and the 1.2 patch (commit b0b3a71)
     - rebuild of 1.1 and 1.2 from a clone outside the project folder, against the limits of that commit, SIGNOFF PASS for both
     - +77.7 (both)
     - 0
     - +4.4 (1.1), +3.9 (1.2)
     - 0
     - 0
     - 10,383 (both)
     - 61,993
     - ``r19_release_1_2_rebuild.rst``
   * - r20
     - 03b9639 (run at 7e88cf6)
     - sign-off of release 1.3, recorded, SIGNOFF PASS
     - +82.7
     - 0
     - +2.9
     - 0
     - 0
     - 10,325
     - 61,575
     - ``r20_release_1_3_record.rst``
   * - r21
     - 03b9639 (run at 6177413)
     - release run of 1.3 from a clean clone, SIGNOFF PASS with 14 release faults, metal trial PASS
     - +82.7
     - 0
     - +2.9
     - 0
     - 0
     - 10,325
     - 61,575
     - ``r21_release_1_3.rst``
   * - r22
     - 76011c9 (run at b2e87e4)
     - sign-off of release 1.4, recorded, SIGNOFF PASS; own spare check FAIL
     - +41.9
     - 0
     - +5.1
     - 0
     - 0
     - 10,347
     - 63,237
     - ``r22_release_1_4_record.rst``
   * - r23
     - fc09e13 (run at 8ae32ae)
     - record sign-off of release 1.4 with the planned clock tree, SIGNOFF PASS, every own check PASS
     - +39.8
     - 0
     - +5.0
     - 0
     - 0
     - 10,203
     - 62,160
     - ``r23_release_1_4_record.rst``
   * - r24
     - fc09e13 (run at b19bdd4)
     - release run of 1.4 from a clean clone, SIGNOFF PASS with 15 release faults, every own check and the metal trial PASS
     - +39.8
     - 0
     - +5.0
     - 0
     - 0
     - 10,203
     - 62,160
     - ``r24_release_1_4.rst``
   * - r25
     - fc09e13 (run at c6d3bfa)
     - trial of the 1.2 GHz grade ``cep_top_1200`` at 833 ps, routed before the ECO; OpenROAD's timer
     - +46.0
     - 0
     - +1.3
     - 0
     -
     -
     - 58,605
     - ``r25_grade_1200_trial.rst``
   * - r26
     - 6d2ac3f (run at 7d04c60)
     - record sign-off of the 1.2 GHz grade ``cep_top_1200`` at 833 ps, SIGNOFF PASS, every own check PASS but the power breakdown, which passed after 402c612
     - +21.7
     - 0
     - +5.08
     - 0
     - 0
     - 10,384
     - 63,789
     - ``r26_grade_1200_record.rst``
   * - r27
     - 40b733a (run at f5d5b1c)
     - record sign-off of the 1.06 GHz engine with the interface mends, revision 0x07 and the SRAM's corner derates, SIGNOFF PASS, every own check PASS; leakage 0.307 mW misses 1.4's 0.292 mW
     - +38.6
     - 0
     - +5.13
     - 0
     - 0
     - 10,249
     - 62,400
     - ``r27_release_1_5_record.rst``
   * - r28
     - 40b733a (run at 6061dbb)
     - record sign-off of the 1.2 GHz grade with the interface mends and the SRAM's corner derates, SIGNOFF PASS, every own check PASS but ``eco-corners`` (router's timer, shift hold at FF -3.1 ps)
     - +2.0
     - 0
     - +5.01
     - 0
     - 0
     - 10,383
     - 63,587
     - ``r28_grade_1200_mends_record.rst``
   * - r29
     - 40b733a (run at bdb927f)
     - record sign-off of the 1.06 GHz engine with the ECO's setup floor at 25 ps, in a clone of bdb927f, SIGNOFF PASS, every own check PASS, leakage 0.2917 mW within 1.4's 0.292 mW
     - +22.7
     - 0
     - +5.13
     - 0
     - 0
     - 10,249
     - 62,400
     - ``r29_release_1_5_floor.rst``
   * - r30
     - 40b733a (run at 2b5357f)
     - ``make signoff`` of both grades in a clean clone of 2b5357f: SIGNOFF PASS for both with the figures of r28 and r29, every own check PASS but the grade's ``eco-corners`` (shift hold at FF -3.1 ps), so make exits non-zero
     - +22.7 / +2.0
     - 0
     - +5.13 / +5.01
     - 0
     - 0
     - 10,249 / 10,383
     - 62,400 / 63,587
     - ``r30_signoff_clean_checkout.rst``
