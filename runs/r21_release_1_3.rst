r21: release run of 1.3 from a clean clone
==========================================

The release run started from a fresh clone of commit 6177413 beside the project folder, with ``build/`` an empty link, and ran ``make signoff SIGNOFF_FLAGS=--release``.
It built release 1.3 from synthesis to GDS, signed it off with its fourteen release faults, ran every own check and then the metal-only trial on the result.
It took 2,369 s on 15 cores.

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed
   PASS  faults       14 of 14 items passed   (stalled_clear_loses, stalled_clear_late, stalled_reset_input among them)
   PASS  record       18 of 18 items passed
   figures: synth_cells=50992 cell_area_um2=10325 wire_length_um=4.7863e+05 power_mw=27.957
            setup_slack_ns=0.082658 hold_slack_ns=0.002949
   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan, check-power, check-enables,
   check-bist, check-spares, equiv, fold-equiv, netlist-bench, worst-paths, views, ir-maps, metal-trial: PASS
   metal trial: PASS  frozen 4 of 4 items, 16 checks passed; ID reads 43455005, the unchanged netlist 43455004

The routed DEF and netlist are byte for byte those of the record run r20, and every sign-off figure equals r20's but the simulator's run time.
Nothing is open in the sign-off, and ``signoff/pending`` is empty.

The one item of the release that is not met lies outside the sign-off: the worst-path report reads the event port's hold at FF as +4.1 ps where the sign-off reads +2.9 ps, because the router's timer picks another reference register near the mean (run r20 gives the trace).

A rehearsal of CI from a fresh clone of commit c927ffb with an empty ``HOME`` passed in 449 s.
