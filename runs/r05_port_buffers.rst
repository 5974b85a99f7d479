r05 to r07: port buffers, root gates and the barred SLVT cells
==============================================================

The r03 sign-off failed ``electrical`` on 49 inputs that met logic with no buffer, and r04 left its queue, state and time gates beside their flops instead of at the clock root.
All three runs below are on the frozen RTL (commit 04da5f2), with the same synthesis netlist and the same floorplan.

r05 put one buffer at the pin of every input but ``clk`` and ``test_clk`` (328 buffers, inserted ahead of slew repair so that ``rst_n`` and ``scan_en`` get their trees behind them), and placed the seven new gates in the root row beside ``clk``.
Its flow report gave setup +90.6 ps and hold +8.4 ps, but the router left three M2 violations at (54.8, 91.4) um on pins of an OAI31xp67 SLVT cell and a scan flop.
That cell is on the barred list.
Setup repair lifts the bar on SLVT masters and so had lifted it on the barred SLVT masters as well, which left about 1,100 xp cells in the netlist (204 XOR2xp5, 158 XNOR2xp5 and more).

r06 bars the list again each time the SLVT bar is lifted, in one procedure for the three repair steps.
It routed with no violation, but setup fell to +5.0 ps and fast-corner hold to +2.5 ps in the flow report.
Detailed routing took 5.6 ps of setup and 7.5 ps of hold from the global-route figures, and r03 had read hold 6 ps worse in sign-off than in the flow.

r07 raises the repair margins to 15 ps for setup and 20 ps for hold.
The margins cost about 3,600 more cells, most of them hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r06
     - r07
   * - Cells without fill
     - 64,331
     - 64,223
     - 64,617
     - 68,266
   * - SLVT share of logic cells
     - 6.8%
     - 6.6%
     - 0.8%
     - 3.2%
   * - Utilization of the core
     - 59.1%
     - 59.2%
     - 59.4%
     - 60.3%
   * - Setup WNS, flow (ps)
     - +32.3
     - +90.6
     - +5.0
     - +35.6
   * - Hold WNS, flow (ps)
     - +9.9
     - +8.4
     - +2.5
     - +9.7
   * - Router violations
     - 0
     - 3
     - 0
     - 0

Global routing of r07 ends with 16 gcell edges one track over the adjusted capacity, each with free tracks, and detailed routing ends with no violation and no antenna violation.
A sign-off run of the groups ``slack``, ``electrical``, ``structure`` and ``clocks`` on r07 passed every item but the stale pending row for the port buffers:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row cep_top:electrical:port_buffers: remove the row
   PASS  slack        33 of 33 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.943 setup_slack_ns=0.043247 hold_slack_ns=0.009226

The worst setup path runs from ``u_ingress.now[14]`` to ``u_node1.root_enable`` (+43.2 ps), whose flop is clocked from the root before the gates.
The worst hold path is ``scan_in[6]`` into a scan flop of ``u_cfg`` in shift mode at the fast corner (+9.2 ps).
The row was removed from ``signoff/pending``.
