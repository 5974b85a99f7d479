r08: whole sign-off of the r07 layout
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 6434d05 (RTL of commit 04da5f2) on the r07 layout, which was already built, so the target went straight to the sign-off command and then to the own checks.
The sign-off command ended with SIGNOFF PASS, and the figures were written to ``runs/signoff.csv``.
Its ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` groups took about 39 minutes, most of the run.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=50959 die_area_um2=33844 core_area_um2=32251 cell_area_um2=10888
            wire_length_um=4.8911e+05 power_mw=24.03 period_ns=0.943 setup_slack_ns=0.043247 hold_slack_ns=0.009226
   SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop at the full-load workload was 0.735% on VDD (4.63 mV) and 0.725% on VSS (4.57 mV), against the specification's 2.4%.
Mutants were 26 of 30 and 15 of 20, lines 99.5% and branches 99.0%.
The power and IR figures rest on the run-time SRAM view with the specification's access energy, so they are estimates, and paths that touch the SRAM are timed on its typical view with a 10% derate.

The own checks that the target runs after the command all passed on the same layout:

.. code-block:: text

   power: idle 1.611 mW is 10.9% of full load, target at most 15%, PASS
   power: partial_load 5.066 mW is 34.3% of full load, target at most 40%, PASS
   gated flops: 99.6% (15120 of 15179 flops behind a clock gate), target at least 90%, PASS
   SLVT cells: 3.2% (2049 of 63582 standard cells), target at most 28%, PASS
   scan: PASS, 2061 bits checked at the scan outputs after shifting through all 8 chains
   bist: PASS, the bist run passes on build/flow/5_2_final.v in verilator, simulator
   enables: PASS, the bank enables of build/flow/5_2_final.v equal the RTL's in 4 runs (39906 cycles)
            in 2 simulators, with the RTL's enable assertion clean; full-load enable rates 0.562 to 0.629
   four-state: PASS

Clock insertion delay on the routed layout at the slow corner is 350.8 ps on average at the flops of ``clk``, with a spread of 38.1 ps, and 358.6 ps at the SRAMs.
At the fast corner the mean is 208.0 ps with a spread of 20.1 ps.

Nine mutants still survive, the same as before this run, and the testbench has not yet been extended for them: 20, 24, 27 and 28 of the whole draw and 90, 96, 97, 102 and 106 of the control draw (see ``mutants/mutants.csv`` of the run).
