r24: release run of 1.4 from a clean clone
==========================================

The release run started from a fresh clone of commit b19bdd4 beside the project folder, with ``build/`` an empty link, and ran ``make signoff SIGNOFF_FLAGS=--release``.
Nothing was merged into that clone while it ran.
It built release 1.4 from synthesis to GDS, signed it off with its fifteen release faults, ran every own check and then the metal-only trial on the result.
It took 182 minutes, with the record run r23's last checks and the CI rehearsal sharing the machine for its first hour.

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       15 of 15 items passed   (spares_unit_far: 'spare_f_u_egress_sdf lies')
   PASS  record       18 of 18 items passed   (every figure equal to r23's)
   figures: synth_cells=51205 cell_area_um2=10203 wire_length_um=5.0472e+05 power_mw=25.28
            setup_slack_ns=0.039806 hold_slack_ns=0.005002 timed_endpoints=62680
   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan, check-power,
   power-breakdown, check-enables, check-bist, check-spares, equiv, release-equiv, netlist-bench,
   worst-paths, views, ir-maps, metal-trial: PASS
   check-power: full load 10.807 mW, idle 10.8%, partial_load 36.8%, as in r23
   worst-paths: event port's worst hold at FF in func +7.4 ps; views: 27 ports, setup from 73.0 ps, hold from 25.6 ps
   ir-maps: VDD 1.171%, VSS 0.928%
   metal trial: its sign-off and the spare check pass; ID reads 43455085, the unchanged netlist 43455005

The routed DEF is byte for byte that of the record run r23 (sha256 8cfb55c0c455...), and every sign-off figure equals r23's.
Nothing is open in the sign-off, and ``signoff/pending`` is empty.

Open outside the sign-off: the clock tree misses its goal of a mean insertion of at most 344.4 ps (399.9 ps at SS), after five attempts (specification, section Clock tree attempts).

A rehearsal of CI from a fresh clone of commit 8ae32ae with an empty ``HOME`` and ``build/`` an empty link passed in 97 minutes, while the record run r23 and this run shared the machine.
