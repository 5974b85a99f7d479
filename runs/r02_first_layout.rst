r02: first layout
=================

The flow took the r01 netlist through floorplan, scan insertion, placement, clock tree, routing and fill to a GDS in about 12 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS (ps)
   * - Scan stitched, placed
     - +22.9
     - -9.2
   * - Resized
     - +64.5
     - -9.2
   * - Clock tree, before repair
     - -192.1
     - -385.9
   * - Clock tree, repaired
     - +25.2
     - +10.0
   * - Global route
     - +18.8
     - +10.1
   * - Final
     - +32.6
     - +7.4

Global routing started with 7,589 tracks of overflow and ended with none after its extra iterations, at 21% of the routing resources on M2 to M7.
Detailed routing ended with no violation and no antenna fault.
The eight scan chains hold 1,894 or 1,895 flops each.
The clock tree has 343 ps of mean insertion delay at the slow corner, with 34 ps of spread over the 14,800 flops of ``clk``.
Utilization rose from 53% at the floorplan to 58.9% with taps, scan, buffers and the tree.
