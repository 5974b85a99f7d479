r12: release run of 1.0 from a clean clone
==========================================

The release run started from a fresh clone of commit 2169c4b, with ``build/`` an empty link, and ran ``make signoff SIGNOFF_FLAGS=--release``.
It rebuilt synthesis, the layout to GDS, the sign-off command with the release faults, every own check, the hand-off views with the port check, and the IR maps.
The sign-off command refuses ``--release`` together with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so this run compares its figures with ``runs/signoff.csv`` as recorded by r11, and that file stands.

The run took 43 minutes 22 seconds: about 4 minutes of synthesis and layout on 8 threads, 35 minutes in the sign-off command, and the rest in the own checks, the views and the IR maps.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       9 of 9 items passed, 130 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=51136 die_area_um2=33844 core_area_um2=32251 cell_area_um2=10272
            wire_length_um=4.9157e+05 power_mw=28.644 period_ns=0.943 setup_slack_ns=0.074369 hold_slack_ns=0.004972
   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every group passed: lock, placement, size, structure, grid, design, bench, macros, crossings, equiv, coverage, parasitics, electrical, slack, corners, lvs, rtl, routing, drc, power, ir, mutants, exceptions, constrained, clocks, sdc, gatesim, goals, faults and record.
Not applicable were ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed) and ``levels`` (no hardened block).
``signoff/pending`` was empty.

.. code-block:: text

   four-state: PASS          clock-report: PASS       eco-corners: PASS
   check-shares: PASS        check-scan: PASS         check-power: PASS
   check-enables: PASS       check-bist: PASS         views: PASS
   ir-maps: PASS

The routed DEF is byte for byte the one of r11, and the GDS differs only in its header's time stamp.
Every figure of the sign-off command equals r11's, as its ``record`` check shows, and the own checks printed the same figures as in r11: idle 10.5% and partial load 33.9% of 14.115 mW, gated flops 99.6%, SLVT 5.2%, scan chains of 1,885 and 1,886 flops, bank enables equal to the RTL's in 4 runs (43,810 cycles) with full-load rates 0.562 to 0.629, the march BIST passing on the routed netlist in both simulators, 27 ports within their budgets at the chip top, and IR maps of 0.84% on VDD and 0.93% on VSS at 28.854 mW.
The three figures with least room are hold at the fast corner (+5.0 ps), the partial-load ratio (33.9% against 40%) and the idle ratio (10.5% against 15%).

Own checks and the bad inputs they were seen to fail on
-------------------------------------------------------

Each own script that stands in for a target was run once on a bad input.
Where the bad input is cheap to plant in a copy of the project, it stands in the sign-off configuration as a ``[[fault]]`` with ``release = true``, and the release run above planted all of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
     - Release fault
   * - Port check at the chip top
     - Chip-level constraints without the two-cycle relation of the AXI4-Lite ports
     - ``ports: FAIL, 17 of 27 ports miss their budget``
     - ``ports_no_relation``
   * - Bench phase assertion behind that relation
     - ``cfg_phase`` a core cycle off the 530 MHz reference
     - ``AXI4-Lite handshake outputs changed after a core edge without a reference edge``
     - ``bench_phase_off``
   * - Power ratios
     - The idle run given the full-load stream
     - ``power: idle 14.777 mW is 100.0% of full load, target at most 15%, FAIL``
     - ``power_busy_idle``
   * - Gated flops
     - 3,035 flops clocked ahead of every clock gate
     - ``gated flops: 79.7% (12095 of 15179 flops behind a clock gate), target at least 90%, FAIL``
     - ``shares_ungated``
   * - SLVT share
     - Every third LVT or RVT cell swapped to SLVT
     - ``SLVT cells: 35.3% (22450 of 63582 standard cells), target at most 28%, FAIL``
     - ``shares_slvt``
   * - Scan shift
     - One flop's scan input tied low in the routed netlist
     - ``scan: FAIL``, with 133 mismatches in chain 4
     - ``scan_cut``
   * - Four-state run
     - ``s_axil_bvalid`` without reset
     - ``ERROR at cycle 16: unknown control output``, ``four-state: FAIL``
     - ``four_state_bvalid``
   * - Floorplan check, macro orientation
     - Bank ``u_node1.u_bank0`` turned R180 in the placed layout
     - ``FAIL u_node1.u_bank0.u_ram is R180, expected MY``
     - ``floorplan_bank``
   * - Floorplan check, starting utilization
     - Four banks more in the floorplan's netlist
     - ``FAIL starting utilization 61.6% is not within 1.5 points of 53%``
     - ``floorplan_utilization``
   * - Floorplan check, frozen outline
     - A die and a target utilization other than the frozen ones
     - the check stops on each
     - by hand, not planted
   * - March BIST on the netlist
     - Bit 3 of word 17 stuck at 1 in the SRAM model
     - ``bist: FAIL, the bist run fails on build/flow/5_2_final.v in verilator (exit status 1), simulator (exit status 1)``
     - by hand, not planted (3 min 45 s a run)
   * - SRAM enable check
     - Bank 0's enable tied high in a copy of the netlist
     - ``enables: FAIL``, ``RTL 000, netlist 001``
     - by hand, not planted (4 min 19 s a run)
   * - ECO corners
     - The routed database before the ECO, with -1.5 ps of hold at the fast corner
     - ``eco corner: 2 scenes miss at the fast corner``
     - by hand, not planted

The clock report judges no target, so it has no bad input.
The failing lines of the hand-made runs come from the r07 layout (port check, power, shares, scan, four-state, floorplan, BIST, enables) and from the routed database of the fixed RTL before its ECO (ECO corners).
