r13: rebuild of release 1.0 for comparison
==========================================

Release 1.0 was rebuilt from commit 2169c4b in a fresh worktree with ``build/`` an empty link, by ``make final`` and ``make check-power``, to give the figures that release 1.1's spares are compared with.
The whole sign-off was not repeated.

The flow and the power check printed the same figures as in r11 and r12:

.. code-block:: text

   cells 61154 without fill, logic cells 56470, SLVT 2916 (5.2%)
   core 32251.4 um2, cells, taps and macros 18835.1 um2, utilization 58.4%
   eco: 24 cells added, 3 resized, 0 moved, 24 wired anew, 0 removed
   eco: func_fast setup 265.9 -> 265.9 ps, hold -1.5 -> 5.3 ps
   power: PASS, standard-cell power of build/flow/5_2_final at the slow corner, full load 14.115 mW, idle 10.5% (at most 15%), partial_load 33.9% (at most 40%)

The power check's table gives the leakage that r11's record did not list:

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Standard cells (mW)
   * - Full load
     - 7.517
     - 6.131
     - 0.467
     - 14.115
   * - Partial load
     - 2.419
     - 1.888
     - 0.477
     - 4.784
   * - Idle
     - 0.587
     - 0.385
     - 0.512
     - 1.484

Release 1.0 is therefore still rebuilt from its commit with the command in the README.
