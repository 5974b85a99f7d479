r18: release run of 1.2 from a clean clone
==========================================

The release run started from a fresh clone of commit ad99f8a, with ``build/`` an empty link, and ran ``make signoff SIGNOFF_FLAGS=--release``.
It rebuilt synthesis and the 1.1 layout to GDS and signed off release 1.1 with its eleven release faults, then rebuilt the patched sources, the change's reference netlist and the metal-only change on that layout and signed off release 1.2 with its two release faults, with every own check on each layout.
It took 55 minutes on 15 cores.

.. code-block:: text

   sign-off command, release 1.1: exit 0, SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off command, release 1.2: exit 0, SIGNOFF PASS cep_top_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       11 of 11 items passed   (1.1)
   PASS  faults        2 of 2 items passed    (1.2: stalled_gated_leaf, stalled_off_chain)
   PASS  record       18 of 18 items passed   (each)
   PASS  frozen        4 of 4 items passed    (1.2: base_layers, pins, pin_order, outline, 0 changes)
   figures (1.2): synth_cells=50853 cell_area_um2=10383 wire_length_um=4.911e+05 power_mw=28.554
                  setup_slack_ns=0.077659 hold_slack_ns=0.003893

Every own check passed on both layouts: 14 on 1.1 and 16 on 1.2 (the four-state run, the floorplan, shares, scan, power, enables, BIST and spare checks, the equivalence proofs, the worst paths, the views with the port check, the IR maps, and for 1.2 the clock report, the patched bench on both routed netlists and the metal stage's report).
The 1.1 DEF and netlist are byte for byte those of r14 and r16, and every sign-off figure of both releases equals r17's, as the ``record`` checks show.

Release 1.2
-----------

.. list-table:: Metal stage, worst slack in ps before and after the change
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - 79.5
     - 76.9
     - 15.8
     - 14.5
   * - ``shift`` slow
     - 7,525.0
     - 7,524.0
     - 15.8
     - 14.5
   * - ``func`` fast
     - 260.1
     - 255.0
     - 4.7
     - 3.2
   * - ``shift`` fast
     - 7,736.5
     - 7,720.6
     - 5.2
     - 3.2

The stage routed 21 nets again and kept every cell and the other 57,890 nets.
Its sessions read the wires before the constraints, so the design's worst slack after the change also moves with the port budgets' reference register, which the change shifts; the sign-off reads +77.7 ps and +3.9 ps.
On the two clock leaves that the flag's clock pin moved between, the least hold at FF is 19.9 ps (``u_ingress.beat_valid``, 23.7 ps before), the new scan hops keep 38.8 ps (flag to ``engine_busy``) and 41.0 ps (``enable_seen`` to the flag), and the valid's path to the flag 91.6 ps of setup at SS.

Own checks on the changed layout: idle 10.3% and partial load 33.8% of 14.021 mW (1.1: 10.2% and 33.8% of 14.013 mW), the spares and partners 0.019 mW of it; 99.6% of flops gated (15,075 of 15,136); SLVT 2.9%; the shift through all eight chains, chain 4 with 1,886 flops; BIST passing in both simulators; bank enables equal to the RTL's in 4 runs; IR drop 0.95% on VDD and 0.92% on VSS; 27 ports within their budgets; the equivalence chain with 1,155 and 37,902 points, every one decided; the patched ``registers`` run passing on the changed netlist and failing on 1.1's.

The worst-path report of 1.2 reads setup +77.6 ps and the worst hold at FF +4.5 ps in ``func`` (a scan hop) and +4.3 ps in ``shift`` (``s_axis_evt_tdata[80]``); the sign-off's +3.9 ps on ``s_axis_evt_tdata[80]`` in ``func`` is not among the report's ten worst, because the report's reference register for the event port differs from the sign-off's (README, open items).
Not run: the 13 hand-made variants of the flag's logic, which are not part of ``make signoff``.
