r25: trial of the 1.2 GHz grade at 833 ps
=========================================

Release 1.4's RTL and flow with the grade's clocks and budgets alone: ``clk`` at 833 ps, ``cfg_clk`` at 1666 ps, the event port at 336 ps outside, the match port at 372 ps and the configuration port at 796 ps, with the project's own budgets for ``rst_n``, ``cfg_phase`` and the scan ports scaled in the same way (266 and 416 ps).
``make GRADE=1200 build/flow_1200/4_2_route_detailed.odb`` ran at commit c6d3bfa and took 7 minutes on 8 threads.
Synthesis ran at 833 ps, so the grade's netlist is its own, with the outline, pins, banks and grid of the 1.06 GHz engine.
The run stops at the routed layout before the ECO, so every figure below is the flow's own result before any post-route repair.

Timing
------

The worst paths come from ``make GRADE=1200 worst-paths`` and the classes from ``make GRADE=1200 setup-classes``, both on the routed DEF with OpenROAD's timer on one extraction of the layout, one mode at one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's timer
     - OpenROAD's timer
   * - Setup, ``func`` at SS
     - +32.5 ps
     - +46.0 ps (``u_node3.node_time[0]`` to ``u_node3.root_enable``)
   * - Hold, ``func`` at FF
     - +1.5 ps
     - +1.3 ps (a scan path between queue entries of nodes 2 and 3)
   * - Hold, event port at FF
     -
     - +4.9 ps (``s_axis_evt_tdata[181]``)
   * - Hold, configuration port at FF
     -
     - +27.9 ps

The router's timer reads setup 13.5 ps below OpenROAD's, because it counts the port budgets from another reference register and gives no reconvergence credit to paths with a reference pin (specification, section Hold on the sign-off's timer).

The 400 worst setup ends at SS, by class:

.. code-block:: text

   class                    ends    worst   median   launch  capture     skew      ocv     data    cells     wire       um
   probe                     264     57.0     71.3    422.5    341.2    -43.3     21.7    644.8     13.9     28.5    101.8
   bank inputs               100     58.2     71.9    414.7    354.3    -21.9     14.8    647.5     18.6     24.5    102.1
   bucket-state loop           0
   match tready                2     75.2     75.4    787.1    345.5        -        -    263.5      9.0     12.9     65.8
   ports                       0
   root-gate enables           3     46.0     59.5    418.6    354.9    -25.1     15.0    682.0     21.7      5.5      7.7
   other gating checks         7     58.6     72.9    425.1    288.2   -101.5     11.8    559.4     17.0     16.3     86.8
   queue and egress            8     68.6     76.1    424.6    339.8    -46.7     14.4    647.6     14.1     15.1     51.3
   other                      16     52.7     68.8    419.2    345.4    -35.7    -14.7    697.0     17.8      7.2     22.8

Launch and capture are the late arrival at the launching register's clock pin and the derated early arrival at the capturing one, skew is the capture less the launch at their nominal arrivals, and ocv is what the 5% derates cost after the reconvergence credit, all in ps.
Data is the path from the launching clock pin to the end, with the register's or the bank's clock-to-output.

Every class meets 833 ps before the ECO.
The paths out of the banks (class probe, 264 ends: 218 from node 1's banks to its bucket-state rows, the rest to the next queues and egress) and into them (100 ends, all of them write data ``wd_in``, most from node 1's queue head) hold nine tenths of the worst ends and lie 1.2 ps apart, so the banks' clock sits where the paths into and out of them balance.
Their cause is distance: about 100 um a path between a bank's pins on the channel side and the rows and queue above the groups, 25 to 29 ps of wire.
Out of the banks they lose 43 ps more to skew, since a bank's clock pin is reached later than the flops that its read data feeds.
The worst end is a root-gate enable, node 3's ``root_enable``, which decides from the node's time whether the node's root gate opens in the next cycle: 21.7 cells of compare logic in 7.7 um, so its cause is logic depth.
``m_axis_match_tready`` keeps +75.2 ps (two ends, into ``u_stats.root_enable`` and egress), not the 11 ps that scaling 1.4's 73.0 ps at 943 ps suggests, because synthesis at 833 ps and the flow's repair give its path 9 cells and 263.5 ps inside the block.
The other gating checks are bank gates, whose clock pins sit early in the tree (capture 288 ps, 101.5 ps of skew), and they keep +58.6 ps.
No end of the bucket-state loop is among the 400 worst.

Clock tree
----------

The tree is 1.4's (section Clock tree) built on the grade's netlist: 749 buffers and inverters (1.4: 628), a mean insertion at SS of 416.0 ps with a spread of 56.8 ps over 14,789 flops (1.4: 399.9 and 55.9 ps), and the twelve banks at 423.2 ps, 7.2 ps after the flops' mean.
These figures are the router's timer's, from ``scripts/clock_report.tcl`` on the routed layout.

Cells
-----

The routed layout holds 58,605 cells without fill and taps at 58.7% utilization (r23 at the same stage: 57,365 and 58.2%), 3,401 of them SLVT (5.8%) and 10,781 LVT (r23: 3,511 and 8,878).
The placed layout starts at 53.1% of the core, within 1.5 points of the plan, and the floorplan check passes.

.. figure:: images/r25_trial_routed.png
   :width: 100%

   Routed layout of the trial before the ECO (OpenROAD's picture of the DEF).

What followed
-------------

With every class met before the ECO, the grade keeps 1.4's tree, placement and RTL, and its own settings name only the constraints and the ECO's setup margin of 20 ps (specification, section Release 1.5).
Not run on the trial: power, IR and the sign-off command, which judge the grade's layout after the ECO.
