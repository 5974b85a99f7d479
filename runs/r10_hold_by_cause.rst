r10: hold buffers by cause and the post-route ECO
=================================================

r07 bought its hold with a 20 ps repair margin everywhere and held 7,450 hold cells, 588 um2 and 0.36 mW of the full-load standard-cell power.
``scripts/hold_buffers.tcl`` sorts them by the endpoint each one serves, and 5,841 sat on scan hops in mode ``shift`` at the fast corner.
Runs F1 to F9 were made on the frozen RTL with the frozen outline, each from synthesis to GDS, and each was judged at global route before it was routed.

* F2: the repair already keeps about 7 ps in hand before routing, so the 20 ps margin counted twice. With the margin at 0 the same setup came with 3,917 fewer cells.
* F3: the failing scan hops joined flops whose clock paths split near the root, where the 5% derates apply to about 200 ps of unshared path. Each chain is now ordered again after the clock tree, within its own flops, picking the next flop from the next 64 in location order and pricing a hold skew of over 5 ps against wire length. Hops with over 5 ps of skew fell from about 6,600 to about 3,200 and the scan wire from 34 to 26 mm, with chains of 1,897 and 1,898 flops.
* F4: an input budget counts from another register's mean clock arrival, so a pin register's hold check sets its own late arrival against that register's early one, 33 ps short at the fast corner. Inputs that feed only flops take a delay cell as their port buffer (264 of 328).
* F5: hold repair may use the delay cells, barred again after it, which cut the area of each hold cell by about a third.
* F6 to F9: a margin of -1 ps keeps repair off endpoints that already meet hold, and stage 4_3_eco repairs what is left on the routed database, ends under 5 ps for hold and 40 ps for setup.

The banks are clocked 36 ps after their drivers at the fast corner, but moving their clock earlier trades setup one for one (75.9 ps into the banks against 53.9 ps out of them at the slow corner), so that class keeps its 29 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Hold cells
   * - F1
     - frozen outline, as r07
     - 68,266
     - 11,024
     - 60.3%
     - +35.6
     - +9.7
     - 7,450
   * - F2
     - hold margin 0
     - 64,349
     - 10,728
     - 59.4%
     - +35.4
     - +6.0
     - 3,533
   * - F3
     - scan order by clock tree
     - 62,812
     - 10,595
     - 59.0%
     - +55.9
     - +7.2
     - 1,860
   * - F4
     - delay cells at pins
     - 62,343
     - 10,517
     - 58.7%
     - +28.7
     - +7.9
     - 1,905
   * - F5
     - delay cells in repair
     - 62,177
     - 10,476
     - 58.6%
     - +63.9
     - +6.3
     - 1,739
   * - F9
     - margin -1 ps and the ECO
     - 61,127
     - 10,410
     - 58.4%
     - +41.4
     - +5.2
     - 689

Figures are the flow's final report, cell area with taps.
Every run ended with no overflow before detailed routing (13 to 25 gcell edges over the adjusted capacity, each with free tracks) and no router violation, in the ECO as well.
On F9 the ECO added 4 cells, resized 1 and routed 13 nets again (setup 34.9 to 41.7 ps at SS, hold 4.2 to 5.2 ps at FF), and ``signoff run --only slack,electrical`` read setup +49.5 ps and hold +4.7 ps.

.. list-table:: Hold cells by class, cells, area and full-load power
   :header-rows: 1

   * - Class
     - r07
     - F9
   * - Bank inputs
     - 39, 3.0 um2, 0.013 mW
     - 29, 1.7 um2, 0.008 mW
   * - Scan hops
     - 5,841, 454.2 um2, 0.133 mW
     - 166, 10.2 um2, 0.003 mW
   * - Port registers
     - 1,090, 92.4 um2, 0.170 mW
     - 304, 22.0 um2, 0.021 mW
   * - Others
     - 480, 38.1 um2, 0.043 mW
     - 190, 12.2 um2, 0.008 mW
   * - Total
     - 7,450, 587.7 um2, 0.358 mW
     - 689, 46.1 um2, 0.040 mW

The 264 delay cells at the input pins (26.9 um2, 0.027 mW) replace port buffers of 19.2 um2 and are counted apart.
Full-load standard-cell power fell from 14.78 to 13.62 mW.
The first detailed-routing pass of F4 to F9 left about 5,100 violations against about 800 before, and each run converged to none.
The equivalence proof covers the placed netlist only, so the scan order after the tree, repair and the ECO are not proven by it; the scan shift check covers the new order.
