r01: first synthesis
====================

The whole RTL was synthesized flat at the slow corner with LVT and RVT cells, leaf clock gates inferred from the register enables, and ``EMIT_DEPTH`` at its planned value of 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 50,564
   * - Registers
     - 15,154
   * - Inferred clock gates
     - 2,178, for 14,243 bits
   * - Area, macros included
     - 16,863 um2
   * - Timing estimate at 943 ps
     - missed by 3 ps

The queues are the only part that scales, at about 630 cells per entry and queue.
Depth 8 gives 50,564 cells, nearest to the planned 50,000, so ``EMIT_DEPTH`` stays at 8 and the outline follows this count.
A first build with the clock mux in the netlist inferred no leaf gate at all (62,622 cells), because synthesis infers no gate behind logic on the clock path.
The flow therefore synthesizes with a pass-through in place of the mux and builds the select from kit cells before placement. The two agree while test_mode is 0, which is the mode that the equivalence checks compare.
