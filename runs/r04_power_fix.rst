r04: idle and partial-load power
================================

The project's power check on the r02 layout missed both ratios.
Standard-cell power at the slow corner, with extracted parasitics and the activity of the bench's runs on the routed netlist, was as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (mW)
     - Ratio
     - After (mW)
     - Ratio
   * - full_load
     - 14.542
     -
     - 14.584
     -
   * - partial_load
     - 9.500
     - 65.3%
     - 4.973
     - 34.1%
   * - idle
     - 4.289
     - 29.5%
     - 1.561
     - 10.7%

A breakdown by unit showed the three nodes taking 3.64 mW of the 4.29 mW at idle, most of it in the clock trees behind their root gates.
The purge scanner started a pass whenever the node's time moved and then stepped on every idle bank cycle, with the whole pass in the node's root enable, so with the tick on the nodes were clocked about half the time.
At partial load, each event also held a node's root open about four cycles in eight, and the queue data (2,432 flops behind 352 leaf gates a node) and the bucket state saw every one of those edges.

The fix paces a background purge pass to one row every 32 cycles and opens the node only for that step.
A forced pass for the wrap protection still steps every cycle, and so does a pass once the node's time is 2^30 past its last complete pass.
The queue data, the bucket state, and the tick with ``now`` each got a clock gate of their own, enabled one cycle ahead.
With these changes the node roots are open 6% of the time at idle and about 38% at partial load.

All twelve bench runs, the four-state run and the mutant bar (26 of 30 and 15 of 20) pass on the new RTL, and the routed setup WNS is +32.3 ps.
The new gates do not yet match the floorplan's pattern for root gates, so they are placed beside their flops and the root tree grew from 0.39 to 0.57 mW at idle.
No whole sign-off run has been made on this layout.
