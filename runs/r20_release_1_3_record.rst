r20: first sign-off of release 1.3, recorded
============================================

Release 1.3 folds the input-stall flag into the RTL (ID 0x4345_5004) and lays out a new base on the frozen outline.
``make signoff SIGNOFF_FLAGS=--record`` ran at commit 7e88cf6 on the layout that the flow built from it, and wrote the figures of ``runs/signoff.csv``.
Two flow changes came before it, each traced on a first 1.3 layout.

- The run-time SRAM view now carries ``is_macro_cell``. Without it the router's timer took the twelve banks' clock pins for sinks of the tree, and its mean clock arrival, from which the port budgets take their reference register, counted 12 sinks more than the sign-off's. Both now count 14,781 sinks, and their means at FF differ by 0.01 ps.
- The post-route ECO stage upsizes the 63 x1 inverters and buffers of the scan-enable tree. ``scan_en`` is a constant in both modes, so no repair read the tree's slew, and on the first layout the sign-off's electrical check failed on one ``INVx1`` that drove 11 loads at 322 ps at SS (limit 320 ps).

.. code-block:: text

   sign-off command: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan, check-power, check-enables,
   check-bist, check-spares, equiv, fold-equiv, netlist-bench, worst-paths, views, ir-maps, metal-trial: PASS

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r18)
     - 1.3 (r20)
     - Move
   * - Setup at SS, ``func``
     - +77.7 ps
     - +82.7 ps
     - +5.0 ps (0.5% of the period)
   * - Hold at FF, ``func``
     - +3.9 ps
     - +2.9 ps
     - -1.0 ps (0.1% of the period)
   * - Synthesized cells
     - 50,853
     - 50,992
     - +0.3%
   * - Cell area
     - 10,383 um2
     - 10,325 um2
     - -0.6%
   * - Utilization
     - 58.7%
     - 58.6%
     -
   * - Wire length
     - 491,100 um
     - 478,632 um
     - -2.5%
   * - Total power at SS, full load
     - 28.55 mW
     - 27.96 mW
     - -2.1%
   * - Clock power
     - 6.26 mW
     - 5.61 mW
     - -10.4%
   * - Standard-cell power, full load
     - 14.02 mW
     - 13.39 mW
     - -4.5%
   * - Idle / partial load
     - 10.3% / 33.8%
     - 10.6% / 34.3%
     -
   * - SLVT share
     - 2.9%
     - 3.6%
     -
   * - Static drop, worst rail
     - 0.92%
     - 0.87%
     -
   * - Timed endpoints
     - 64,648
     - 64,610
     - -0.1%

The figures that move by more than 2% all follow from one cause: the new base has a different clock tree and placement.
Its tree holds 394 clock buffers where 1.2's held 485, and on the routed layout at SS the mean insertion delay of ``clk`` at the flops falls from 346.9 to 344.4 ps while their spread rises from 43.4 to 46.6 ps (``make clock-report``).
Fewer clock buffers take the clock power down by 0.65 mW, which is most of the fall in total and standard-cell power, and the shorter wires follow the placement.
The two changes above and the moved spare clocks are the inputs that differ from 1.1's flow; the run does not separate their shares.
The idle and partial ratios rise a little because the full-load figure that they divide by falls.

The worst setup path at SS runs from ``u_node1.u_bank0.u_ram/rd_out[5]`` to ``u_node2.u_queue.free_q[1]`` (+82.7 ps), a bank read into the next node's queue, as in 1.1.
The worst hold at FF is the event port, ``s_axis_evt_tdata[220]`` to ``u_ingress.beat[220]`` (+2.9 ps in ``func``, +3.1 ps in ``shift``), whose reference register ``u_node3.stage_bound[4]`` the clock reaches at 172.3 ps early at FF.

Open after this run
-------------------

The worst-path report and the metal stage still read the event port's hold differently from the sign-off (report +4.1 ps against +2.9 ps on ``s_axis_evt_tdata[220]``).
Both timers now take the same 14,781 sinks, and each sink's midway arrival agrees within 0.08 ps (standard deviation 0.03 ps), but the two registers nearest the mean, ``u_node3.stage_bound[4]`` and ``u_node1.u_queue.store[0][18]``, lie 0.004 ps apart, so the router's timer picks the second, whose early arrival at FF is 1.1 ps later.
The router's timer also credits no clock reconvergence on a port path with a reference pin, which reads the configuration port's hold about 16 ps below the sign-off.
A probe with OpenROAD's timer, one mode a session and the layout read from its DEF, picked the sign-off's register and read +2.949 ps, as the sign-off does; moving the report and the metal stage's timing to it is not done.
