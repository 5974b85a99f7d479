r16: release run of 1.1 from a clean clone
===========================================

The release run started from a fresh clone of commit 71efde6, with ``build/`` an empty link, and ran ``make signoff SIGNOFF_FLAGS=--release``.
It rebuilt synthesis, the layout to GDS, the sign-off command with the eleven release faults, every own check, the equivalence proof, the worst-path report, the hand-off views with the port check, and the IR maps.
It took 25 minutes 48 seconds, about 4 of them in synthesis and layout on 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        33 of 33 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: ... synth_cells=51127 die_area_um2=33844 core_area_um2=32251 cell_area_um2=10383
            wire_length_um=4.9075e+05 power_mw=28.547 period_ns=0.943 setup_slack_ns=0.077659 hold_slack_ns=0.004441
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every group passed: lock, placement, size, structure, grid, design, bench, macros, crossings, equiv, coverage, parasitics, electrical, slack, corners, lvs, rtl, routing, drc, power, ir, mutants, exceptions, constrained, clocks, sdc, gatesim, goals, faults and record.
Not applicable were ``frozen`` (the release configuration freezes nothing, while the metal-only configuration does), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed) and ``levels`` (no hardened block).
``signoff/pending`` was empty.

.. code-block:: text

   four-state: PASS        clock-report: PASS      eco-corners: PASS       check-floorplan: PASS
   check-shares: PASS      check-scan: PASS        check-power: PASS       check-enables: PASS
   check-bist: PASS        check-spares: PASS      equiv: PASS             worst-paths: PASS
   views: PASS             ir-maps: PASS

Against the record run
----------------------

The routed DEF and netlist are byte for byte those of r14, and the GDS differs from r14's in its header's time stamp.
Every figure of the sign-off command equals r14's, as its ``record`` check shows, and the own checks printed the same figures: idle 10.2% and partial load 33.8% of 14.013 mW, the spares and partners 0.014 mW of it with 0.002 mW of leakage, gated flops 99.6%, SLVT 2.9%, eight chains of 1,885 and 1,886 flops, 53 spare clusters with every spare type within 25.6 um, the equivalence chain with every point decided, the same ten worst paths of each kind, bank enables equal to the RTL's in 4 runs, the march BIST passing in both simulators, 27 ports within their budgets, and IR maps of 0.95% on VDD and 0.92% on VSS.
The figures with least room are hold at the fast corner (+4.4 ps), the partial-load ratio (33.8% against 40%) and the idle ratio (10.2% against 15%).
The commits after r14 (71efde6 and those before it) changed the power report's output, the spare check's reading of the revision pairs, the metal trial and the whole sign-off's list of own checks, none of which bears on the layout.

Release faults
--------------

The two faults of this release were caught with these lines:

.. code-block:: text

   spares_cluster_out   FAIL cluster 17 is missing at (108.368, 77.760)
   scan_spare           scan spare: spare_c00_sdf stitched in front of \cfg_clock_enable$_DFF_P_ at net9154
                        scan: FAIL, shift through the chains of build/flow/5_2_final (status 0), ...

With cluster 17 out, the spare check also found logic cells 30.3 um and more from the nearest spare of several types, over its 30 um limit.
The spare flop in the chain is caught by the shift run on the changed netlist, since the chain walk reads the layout, which the fault leaves as built.
The other nine faults (``ports_no_relation``, ``bench_phase_off``, ``four_state_bvalid``, ``scan_cut``, ``shares_slvt``, ``shares_ungated``, ``floorplan_bank``, ``floorplan_utilization``, ``power_busy_idle``) were caught as in r12.
The pair check of the spare check was seen to fail by hand, on a copy of the layout whose partner of bit 0 also drives the tie's net (``revision bit 0: 2 cells of the pair drive a load, expected one``).
