r17: sign-off of releases 1.1 and 1.2, recorded
===============================================

Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 3ef0d60, on the 1.1 layout that the flow had already built (byte for byte r14's DEF and netlist).
It signed off release 1.1 on ``signoff/cep_top.toml``, then built release 1.2 (the patched sources, their reference netlist and the metal-only change on the 1.1 layout) and signed it off on ``signoff/cep_top_1_2.toml``, with every own check on each layout.
It took 47 minutes on 15 cores and wrote both runs' figures to ``runs/signoff.csv``, where the 1.1 rows stayed as r14 wrote them.

.. code-block:: text

   sign-off command, release 1.1: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off command, release 1.2: exit 0, SIGNOFF PASS cep_top_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed      (1.2: base_layers, pins, pin_order, outline, 0 changes each)
   PASS  rtl          7 of 7 items passed      (1.2: 145 of 46,335 points on 20,000 random cycles)
   PASS  gatesim     24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (1.2: 27 of 30 and 15 of 20)
   figures (1.2): synth_cells=50853 cell_area_um2=10383 wire_length_um=4.911e+05 power_mw=28.554
                  setup_slack_ns=0.077659 hold_slack_ns=0.003893 cells_added=1 cells_removed=1 nets_rerouted=21

Every own check passed on both layouts: the four-state run, the floorplan, shares, scan, power, enables, BIST and spare checks, the equivalence proofs, the worst paths, the views with the port check, the IR maps, and for 1.2 the clock report, the patched bench on both routed netlists and the metal stage's report.
The faults are planted only in a release run, and ``record`` writes rather than compares when ``--record`` is given.

Release 1.2 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup at SS
     - +77.7 ps
     - +77.7 ps
   * - Hold at FF, ``func``
     - +4.4 ps (scan hop)
     - +3.9 ps (``s_axis_evt_tdata[80]``)
   * - Hold at FF, ``shift``
     - +4.4 ps
     - +4.4 ps
   * - Cells, cell area
     - 141,837 with fill, 10,383 um2
     - the same cells
   * - Synthesized cells
     - 51,127
     - 50,853 (reference netlist)
   * - Wire length
     - 490,752 um
     - 491,100 um
   * - Total power at SS, full load
     - 28.547 mW
     - 28.554 mW
   * - Chains
     - 1,885 or 1,886 flops, chain 4 with 1,885
     - chain 4 with 1,886
   * - Ports under the chip-level constraints
     - ``s_axis_evt_tvalid`` +145.4 / +38.2 ps, ``s_axis_evt_tready`` +266.4 / +73.5 ps
     - +130.1 / +43.1 ps and +234.1 / +84.6 ps (setup at SS / hold at FF)

The event port's hold at FF reads 0.8 ps less in 1.2, although its path did not change.
The port budgets take their reference register from the tree's mean arrival when the constraints are read, and the change (one more sink on a free-running leaf and two leaves routed again) moved that choice from ``u_node1.u_queue.store[1][175]`` at 175.5 ps to ``u_node3.u_state.gen_row[208].state[5]`` at 174.7 ps.
Both sign-offs time ``s_axis_evt_tdata[80]`` to ``u_ingress.beat[80]`` with the same 43.6 ps of data path and the same capture clock at 205.8 ps.
The port check's lower setup on ``s_axis_evt_tvalid`` and ``s_axis_evt_tready`` comes from the spare buffer and inverter that now load the valid's port buffer and the ready's inverter.

No mutant of the draw fell in the flag's logic: the ten drawn in ``cep_cfg.v`` sit in 1.1 lines, and the eight survivors are those of 1.1.
The flag's logic is covered by the patched ``registers`` run instead, which fails on 13 hand-made variants of it (the clear not winning, each clear term dropped, each set term dropped, the early or late copy of ENABLE, not sticky, cleared by the configuration reset, cleared a cycle late or by the unregistered reset, STATUS bit 1 tied low); these were run by hand and are not part of the sign-off.

The own checks of 1.2 gave idle 10.3% and partial load 33.8% of 13.863 mW (here on the sign-off's SPEF, where 1.1's check extracts the layout), 99.6% of 15,136 flops gated, SLVT 2.9%, the shift through all eight chains with chain 4 at 1,886 flops and ``spare_c36_sdf`` as its 1,477th, IR drop of 0.95% on VDD and 0.92% on VSS, 27 ports within their budgets, bank enables equal to the RTL's in 4 runs, and BIST passing in both simulators.
The spare check found 51 clusters whole and 787 of 795 spares free; the nearest free BUFx2 is now 30.8 um from one logic cell at (184.9, 153.5), beyond the 30 um that the plan sets for the base layout, and every other type stays within 25.6 um.
The patched bench's ``registers`` run passed on the changed routed netlist and failed on 1.1's with 18 errors, among them ``read of 000 gave 43455002, expected 43455003`` and ``read of 008 gave 00000021, expected 00000023``.

The frozen check's figures count one cell added and one removed, in 1.2 as in the trial of r15.
Its placed instance lists of start and result are equal, all 141,837 rows, and in its netlists the only cells whose connections change between none and some are ``u_cfg.u_revision0.u_partner`` (gains net ``_043319_``) and ``u_cfg.u_revision0.tie.u_tie`` (loses it), so those are the two counted.
