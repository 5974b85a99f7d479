r14: layout of release 1.1 and its whole sign-off
=================================================

The layout of release 1.1 was built from commit 96f5d5d in a fresh worktree with ``build/`` an empty link, and ``make signoff SIGNOFF_FLAGS=--record`` ran the flow, the sign-off command and every own check on it and wrote ``runs/signoff.csv``.
The RTL is that of commit d9acaf6, which adds the revision ties to ``ID``.
Synthesis gave 51,139 cells (the sign-off command counts 51,127).
The whole run took 32 minutes 40 seconds, about 4 of them in synthesis and layout on 8 threads.

.. image:: images/r14_placed.png
   :width: 600
   :alt: Placed cells and banks of r14, without wires

The spare clusters show as short rows in the whitespace of the channels and the upper field.
Their 795 cells take 101.2 um2 and the eight revision partners 0.4 um2, so the floorplan check counts 53.2% at the start, against 53% within 1.5 points.

Causes and fixes
----------------

The first layout with the spares ended global routing with 13 gcell edges over their adjusted capacity by one track each, and 7 after the repair's incremental route.
All lay in the last gcell column of node 1's west banks, at their pin edge (x = 177.3 to 177.8 um, y = 41 to 69 um), and all had free tracks.
M4 is blocked inside a bank, so the global router reaches each bank pin over M6, the only horizontal layer over the banks.
Rounds up to the limit of 50 did not reduce the count.
M6 carries no cell pins, so its adjustment was lowered from 0.25 to 0.05, which left no overflow before detailed routing and no router violation after it.

That layout read +52.8 ps of setup at the slow corner in the flow and +65.0 ps in the sign-off's slack check, under r11's +74.4 ps.
The worst path ran from ``m_axis_match_tready`` through a fanout of 34 to ``u_egress.m_axis_match_tdata[92]``, whose register is clocked 48 ps earlier than the tree's mean.
The post-route ECO repaired setup only below 40 ps, so its margin was raised to 80 ps:

.. code-block:: text

   eco: cells added 29, resized 103, moved 0, wired anew 29, removed 0; nets routed again 418
   eco: func_slow setup 52.9 -> 79.5 ps, hold 10.2 -> 15.7 ps
   eco: func_fast setup 243.0 -> 255.5 ps, hold -1.2 -> 5.2 ps

``make eco-corners`` then read func_slow setup +79.6 ps and hold +15.8 ps, and func_fast setup +259.6 ps and hold +5.2 ps, each corner alone.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        33 of 33 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 150 of 46332 compare points rest on 20000 random cycles (u_node1.u_queue.head_q[64], ...)
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.88905 % (at most 2.4), 5.6 mV at _052153_ (179.226, 87.21)
           drop/VSS 0.91921 % (at most 2.4), 5.79 mV at _053419_ (37.044, 88.02)
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... synth_cells=51127 die_area_um2=33844 core_area_um2=32251 cell_area_um2=10383
            wire_length_um=4.9075e+05 power_mw=28.547 period_ns=0.943 setup_slack_ns=0.077659 hold_slack_ns=0.004441
   SIGNOFF PASS cep_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check found no locked limits to compare in the folder that the run started from, and ``faults`` and ``record`` apply only at a release, so the release run r16 covers those three.
The 150 compare points that the ``rtl`` check leaves to random runs are bits 64 to 87 of ``head_q`` and ``store[0]`` to ``store[6]`` in node 1's queue, the key-hash bits that synthesis regroups.
The equivalence proof in the same run decides every point, through the synthesized netlist:

.. code-block:: text

   equiv: synthesis: 1155 of 1155 compare points proved, 0 open or broken
   equiv: routed: 37957 of 37957 compare points proved, 0 open or broken
   equiv: routed: 17323 registers paired, 0 of the golden's 17323 and 106 of the candidate's 17429 unpaired
   equiv: the unpaired registers are exactly the spare flops and clock gates
   equiv: PASS

Every own check passed: four-state, clock-report, eco-corners, check-shares, check-scan, check-power, check-enables, check-bist, check-spares, equiv, worst-paths, views and ir-maps.
The floorplan check was added to the whole sign-off after this run, and ``make check-floorplan`` on the same layout passed with eight chains of 1,885 and 1,886 flops.

Worst paths
-----------

``make worst-paths`` timed the layout on the sign-off's SPEF, one corner a session (times in ps, arrivals after the edge at the clock pin):

.. code-block:: text

   Setup in mode func at SS
   rank  slack  launch  capture  startpoint -> endpoint
      1   77.3   350.1    300.5  u_node3.u_bank0.u_ram/rd_out[2] -> u_egress.count[1]$_DFFE_PP_/D
      2   82.5   355.9    298.5  u_node2.u_bank3.u_ram/rd_out[0] -> u_node3.u_queue.free_q[3]$_DFFE_PP_/D
      3   83.2   350.1    300.6  u_node3.u_bank0.u_ram/rd_out[2] -> u_egress.count[0]$_DFFE_PP_/D
      4   85.1   350.1    300.5  u_node3.u_bank0.u_ram/rd_out[2] -> u_egress.free[0]$_DFFE_PP_/D
      5   85.5   355.9    286.6  u_node2.u_bank3.u_ram/rd_out[17] -> u_node3.u_queue.head_q[171]$_DFFE_PP_/D
      6   86.2   355.9    298.5  u_node2.u_bank3.u_ram/rd_out[0] -> u_node3.u_queue.free_q[2]$_DFFE_PP_/D
      7   86.5   340.1    301.9  m_axis_match_tready -> u_egress.m_axis_match_tdata[92]$_DFFE_PP_/D
      8   88.2   359.0    298.4  u_bist.maint_active$_DFFE_PP_/QN -> u_node3.head_near$_DFFE_PP_/D
      9   88.8   350.1    300.5  u_node3.u_bank0.u_ram/rd_out[2] -> u_egress.free[1]$_DFFE_PP_/D
     10   89.0   355.9    299.0  u_node2.u_bank3.u_ram/rd_out[0] -> u_node3.u_queue.free_q[0]$_DFFE_PP_/D

   Hold in mode func at FF
   rank  slack  launch  capture  startpoint -> endpoint
      1    3.3   174.1    205.7  s_axis_evt_tdata[80] -> u_ingress.beat[80]$_DFFE_PP_/D
      2    3.5   174.1    205.6  s_axis_evt_tdata[70] -> u_ingress.beat[70]$_DFFE_PP_/D
      3    3.9   174.1    203.9  s_axis_evt_tdata[21] -> u_ingress.beat[21]$_DFFE_PP_/D
      4    4.0   174.1    203.9  s_axis_evt_tdata[24] -> u_ingress.beat[24]$_DFFE_PP_/D
      5    4.2   174.1    205.8  s_axis_evt_tdata[50] -> u_ingress.beat[50]$_DFFE_PP_/D
      6    4.2   174.1    204.3  s_axis_evt_tdata[12] -> u_ingress.beat[12]$_DFFE_PP_/D
      7    4.2   174.1    205.7  s_axis_evt_tdata[29] -> u_ingress.beat[29]$_DFFE_PP_/D
      8    4.3   174.1    204.9  s_axis_evt_tdata[4] -> u_ingress.beat[4]$_DFFE_PP_/D
      9    4.3   174.1    202.7  s_axis_evt_tdata[89] -> u_ingress.beat[89]$_DFFE_PP_/D
     10    4.5   172.8    207.2  u_node2.u_state.gen_row[203].state[2]$_DFFE_PP_/QN -> u_node3.u_queue.head_q[182]$_DFFE_PP_/SI

   Hold in mode shift at FF
   rank  slack  launch  capture  startpoint -> endpoint
      1    4.5   171.3    205.6  u_node2.u_state.gen_row[203].state[2]$_DFFE_PP_/QN -> u_node3.u_queue.head_q[182]$_DFFE_PP_/SI
      2    4.8   169.7    205.3  u_cfg.s_axil_rdata[13]$_DFFE_PP_/QN -> u_egress.entry_end[1][31]$_DFFE_PP_/SI
      3    5.4   170.0    202.6  u_cfg.s_axil_rresp[0]$_DFFE_PP_/QN -> u_node3.u_queue.store[2][269]$_DFFE_PP_/SI
      4    5.6   172.6    205.1  u_node3.u_queue.store[0][156]$_DFFE_PP_/QN -> u_node2.stage_item[161]$_DFFE_PP_/SI
      5    5.8   169.0    199.9  u_cfg.s_axil_rdata[0]$_DFFE_PP_/QN -> u_node3.u_state.gen_row[65].state[5]$_DFFE_PP_/SI
      6    6.0   173.7    207.3  u_node1.u_state.gen_row[238].state[1]$_DFFE_PP_/QN -> u_node1.u_queue.store[6][159]$_DFFE_PP_/SI
      7    6.2   172.7    206.3  u_node2.u_queue.store[4][5]$_DFFE_PP_/QN -> u_cfg.read_index[5]$_DFFE_PP_/SI
      8    6.3   173.0    206.6  u_node3.u_queue.store[2][177]$_DFFE_PP_/QN -> u_node3.u_queue.store[0][181]$_DFFE_PP_/SI
      9    6.3   175.4    205.9  u_node2.u_queue.store[1][41]$_DFFE_PP_/QN -> u_cfg.write_data[16]$_DFFE_PP_/SI
     10    6.6   172.9    210.8  u_node2.u_queue.store[4][152]$_DFFE_PP_/QN -> u_node2.u_queue.head_q[170]$_DFFE_PP_/SI

The worst setup paths now start at the SRAM outputs of node 3's bank 0 and node 2's bank 3, which are clocked 50 to 55 ps after the registers that capture them.
The worst hold paths are the event input bits at the ports and the scan hop from node 2's bucket state to node 3's queue.
The report reads the port inputs' hold below the sign-off, whose worst hold at FF is the scan hop at +4.4 ps (the report gives +4.5 ps for it), and the worst setup 0.4 ps below the sign-off's +77.7 ps.
For ``s_axis_evt_tdata[80]`` the sign-off's hold report in r16 gives +4.7 ps, with the input delay counted from the reference register's clock at 175.5 ps, where the report counts from 174.1 ps.
Why the two timers put that clock 1.4 ps apart has not been traced.

Against r11
-----------

The standard-cell figures come from ``make check-power`` on this layout, run again at commit 0c4dc9e to add the spares' own share, and for release 1.0 from r13.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (r13 for leakage)
     - r14
   * - Cells without fill
     - 61,154
     - 61,993, of which 795 spares and 8 revision partners
   * - Cell area, sign-off (um2)
     - 10,272
     - 10,383, of which spares 101.2 and partners 0.4
   * - Utilization of the core
     - 58.4%
     - 58.7%
   * - Setup slack, sign-off (ps)
     - +74.4
     - +77.7
   * - Hold slack, sign-off (ps)
     - +5.0
     - +4.4
   * - SLVT share
     - 5.2%
     - 2.9%
   * - Gated flops
     - 99.6%
     - 99.6% (15,076 of 15,136, the spare flops included)
   * - Full-load standard-cell power (mW)
     - 14.12
     - 14.01, of which spares and partners 0.014
   * - Leakage at full load (mW)
     - 0.467
     - 0.371, of which spares and partners 0.002
   * - Idle and partial-load ratios
     - 10.5%, 33.9%
     - 10.2%, 33.8%
   * - Total power at full load, sign-off (mW)
     - 28.64
     - 28.55
   * - Static IR drop, VDD and VSS
     - 0.887%, 0.876%
     - 0.889%, 0.919%
   * - Scan chain lengths
     - 1,885 and 1,886
     - 1,885 and 1,886
   * - Mean clock insertion and spread at the flops, SS
     - 351.7 ps, 39.4 ps
     - 346.9 ps, 43.4 ps

The spares add 803 cells and 101.6 um2, 0.014 mW at full load (their flops' and gates' clock pins) and 0.002 mW of leakage.
Leakage fell by a fifth overall, because setup repair chose fewer SLVT cells in this layout.
Hold at the fast corner has the least room, +4.4 ps, which the ECO's 5 ps hold margin sets in the flow's extraction.
