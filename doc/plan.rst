Danang-CEP specification
========================

Danang-CEP matches SEQUENCE patterns of up to four event types over a stream of 256-bit events.
It is one engine of a stream-processing offload card, whose ASIC carries eight of them.
Each engine is one flat block, ``cep_top``, in ASAP7 at 1.06 GHz, with twelve ``fakeram_256x64`` memories and about 51,000 standard cells from synthesis, which make 61,154 cells without fill in the layout of run r11.
What you see at the ports and registers is specified in the interface document (Danang-CEP interface), and this document covers how the block is built.

Function
--------

Events enter on a 256-bit AXI4-Stream port.
Ingress registers each accepted beat, and in the next cycle it selects the key, timestamp, attribute and type from aligned lanes, classifies the type against eight filters, hashes the key to a bucket and a tag, computes the window bound and checks the event against ``now``.
The pattern of two to four positions compiles into a chain of three join nodes.
Node *k* holds the partial matches of length *k*, four per bucket, one per SRAM bank, and every node processes the events in order.
An event at position *k* probes node *k*, and its hits form a group that is written into node *k*\ +1, or that leaves as matches from the last node of the pattern.
Matches leave on a 128-bit AXI4-Stream port, and configuration uses a 32-bit AXI4-Lite port.

The item
~~~~~~~~

Ingress, the three node queues and egress pass one item format, 304 bits wide.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - key
     - 64
     - Key of the event, carried for the match beat
   * - tag, bucket
     - 16, 8
     - Bits 23 to 8 and 7 to 0 of the hash
   * - ts, bound
     - 32, 32
     - Timestamp, and timestamp minus WINDOW
   * - attr
     - 16
     - Attribute
   * - probe
     - 3
     - One bit for each node that the event probes
   * - group
     - 4 + 4 x 32
     - Valid bits and start timestamps of up to four partial matches, oldest first
   * - final
     - 1
     - The group is a set of matches

An item with no probe left and no group goes on only while the next node holds entries for the pattern, so every such node sees every event and its time follows the stream.
Such an item neither reads nor writes a bank, and it takes one issue cycle.

Time compare
~~~~~~~~~~~~

Every time compare is made modulo 2^32 with WINDOW below 2^31.
A lane hits when ``(start - bound) mod 2^32 <= WINDOW``, which holds exactly when ``0 <= ts - start <= WINDOW``.
Equal timestamps are allowed at every node, and order among them is the order of acceptance, which the in-order pipeline keeps.
The purge unit clears an entry when ``(start - bound_node)`` has bit 31 set, where ``bound_node`` is the node's time minus WINDOW.
Such an entry can never hit a later event, because timestamps that are not late never decrease.

Modular compares alias once an entry is 2^32 time units old.
Each node therefore records the pass time, the node time at which the purge scanner last began a pass over its 256 rows that it completed, and keeps three bounds.

* Every entry starts at most WINDOW before the pass time, because the pass clears older entries and every later entry starts within WINDOW of a later event.
* Node time lies less than 2^31 past the pass time. An event issues only when it lies less than 2^30 past it, an idle node takes ``now`` in steps of at most WINDOW or 2^28, whichever is smaller, and a pass becomes urgent, one row a cycle, once node time is 2^28 past the pass time.
* The head lies less than 2^32 past the pass time, since every event reaches every node that holds entries. The head is less than 2^31 past ``now`` at its acceptance, ``now`` is at most 2^28 past node time, and node time is at most about 2^30 + 2^28 past the pass time.

A scan at node time and a probe at the head therefore see every entry less than 2^32 old, and the compares are exact.
Before the node issues an event that lies 2^30 or more past the pass time, it holds the event and forces passes that step a row every cycle.
Each forced pass runs at 2^30 past the previous pass time, and node time moves up with it.
That time never passes the waiting head, so the pass clears only entries that no later event can hit.
At most three forced passes follow a pass that is already running, so a hold lasts at most about 1,050 cycles.
The bounds at the edges, with the head at most 2^30 - 1 past the pass time:

.. list-table::
   :header-rows: 1

   * - Entry age at the head
     - WINDOW
     - Outcome
   * - 2^31
     - 2^31 - 1
     - ``(start - bound)`` is 2^32 - 1, above WINDOW, so no hit and the probe clears it
   * - 2^31 + WINDOW
     - any
     - Cannot occur, since the entry would start more than WINDOW before the pass time
   * - 0
     - 0
     - Hit, since equal times are allowed
   * - 2^30 + 2^31 - 2, the oldest possible
     - 2^31 - 1
     - No hit, the difference stays below 2^32

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Event beat accepted into the input register at the pins
   * - 1
     - Extract, classify, hash, window bound, late check, push into node 1's queue
   * - 2, 3
     - Node 1 issue, compare
   * - 4, 5
     - Node 2 issue, compare
   * - 6, 7
     - Node 3 issue, compare, group into egress
   * - 8
     - Output register loaded
   * - 9
     - ``m_axis_match_tvalid`` high

The latency to the first match of an event is 9 cycles without contention, against the specification's limit of 10.
The other matches of a group follow one a cycle, because the output carries one match a beat.

Each node handles an item in one cycle, or in two when the event both probes the node and brings a group for it, probe first.
At one event every two cycles a node therefore needs at most two cycles per event, so no queue grows in steady state and throughput does not depend on ``EMIT_DEPTH``.
The queues absorb bursts of four-match groups and stalls of the output stream.
A node issues only when the queue downstream has room for the item that it issues and the one in its compare stage, because SRAM read data is valid for one cycle only.

Issue and compare
~~~~~~~~~~~~~~~~~

In the issue stage the node reads its bucket state (four valid bits and a two-bit ring pointer per bucket, held in flops), enables the banks of the valid slots for a probe, or writes a group into consecutive slots from the ring pointer, and updates the valid bits and pointer in the same cycle.
A group written in cycle *t* is therefore seen by a probe issued in cycle *t*\ +1, and the SRAM returns the written word to that read.
In the compare stage four lanes check the tag, the window and the node's attribute predicate on the read data, and the hits are rotated into age order and pushed downstream.
Purge clears from the compare stage and a group write can meet on one row in one cycle, and the write wins on its own slots.

Memories
--------

Each node has four banks, one per ring slot, each a ``fakeram_256x64`` (16.72 x 42.0 um, single port, pins on its west edge on M4).
An entry is one 64-bit word: key tag (bits 63 to 48), start timestamp (47 to 16) and attribute (15 to 0).
Each bank sits behind the wrapper ``cep_sram_bank``, which adds the BIST multiplexer and compare, forces the enable low in scan shift, and gates the bank's clock with its own access.
A probe enables only the banks whose slot is valid, and no enable is asserted in a cycle without a read whose data is used or a write.

The kit's view of the macro charges 1.345 pJ on every clock edge, whether or not the bank is enabled.
With the bank's clock gated by its own access, every edge that it sees is an access.
For power and IR analysis, the specification's figure of 2.0 mW at an access every cycle stands in for the kit's energy, through a copy of the view that the flow makes at run time with the energy scaled to 1.89 pJ an access.
Figures that rest on it are estimates.
The macro has only a typical timing view, so its arcs and checks take derates drawn from the kit's corner ratios of its flops (SRAM timing derates, below).

The kit's simulation model of the macro ORs a write into the stored word, which no real memory does.
The project's model overwrites, and the sign-off configuration names it.

A march C- test (``cep_bist``) runs on all twelve banks in parallel.
Each bank wrapper compares its own read data, so only one fail bit per bank leaves the bank group.

SRAM timing derates
~~~~~~~~~~~~~~~~~~~

The kit gives ``fakeram_256x64`` a single timing view, at the typical corner (TT, 0.7 V, 25 C).
Its clock-to-output is 218 ps and its setup and hold checks are 50 ps each, the same at every slew and load, and the sign-off reads that view at SS, TT and FF alike.
The macro therefore takes the corner ratio of the kit's own flops, times the 10% margin of an instance with only a typical view.

``scripts/corner_ratios.py`` reads the SS, TT and FF views of the kit's RVT and LVT sequential cells in place, and prints the ratios and the derates that follow from them.
It covers ``DFFHQNx1``, ``DFFHQNx2``, ``DFFHQNx3``, ``SDFHx1`` and ``SDFHx2``, loaded with 5 fF (the macro's input pin load and the lightest load of its view) and driven at 9 and 227 ps (the slews of the macro's view) and at 40 and 80 ps.
Setup and hold times below 10 ps at TT are left out, because they change sign between corners and their ratios mean nothing.
Each figure below is the worse of the rise and fall arcs.

.. list-table:: Corner ratios of the kit's flops
   :header-rows: 1

   * - Arc
     - SS/TT
     - FF/TT
     - ``SDFHx1_ASAP7_75t_R`` at 40 ps (TT, SS/TT, FF/TT)
   * - Clock-to-output
     - 1.418 to 1.542
     - 0.689 to 0.757
     - 81.4 ps, 1.47, 0.71
   * - Setup
     - 1.201 to 1.740
     - 0.615 to 0.941
     - 22.3 ps, 1.49, 0.76
   * - Hold
     - 1.207 to 2.038
     - 0.714 to 0.936
     - 3.1 ps, left out

In OpenROAD's timer, ``set_timing_derate -cell_check`` scales a setup check by its ``-late`` value and a hold check by its ``-early`` value.
On a flop, a macro and a flop, an early check derate of 2.0 doubled the hold check alone and a late one of 2.0 doubled the setup check alone.
Both check derates therefore lie above 1, so that each check grows.
An early check derate taken like the delays (FF/TT times 0.90) would have cut the hold check below the typical view's.

.. list-table:: Derates of the macro, rounded outward
   :header-rows: 1

   * - Derate
     - Value
     - Basis
     - Macro as timed
   * - ``-cell_delay -late``
     - 1.70
     - Highest SS/TT of clock-to-output, 1.542, times 1.10
     - 370.6 ps clock-to-output
   * - ``-cell_delay -early``
     - 0.62
     - Lowest FF/TT of clock-to-output, 0.689, times 0.90
     - 135.2 ps clock-to-output
   * - ``-cell_check -late``
     - 1.92
     - Highest SS/TT of setup, 1.740, times 1.10
     - 96.0 ps setup
   * - ``-cell_check -early``
     - 1.10
     - The 10% margin alone
     - 55.0 ps hold

The flops' hold at FF is at most 0.94 of TT, but the hold check takes no credit for it, because the same early derate serves the typical corner.
Each mode has one SDC for every corner, so the late derates cover SS and the early ones FF, and each is pessimistic at the other corners.
Hold at SS is the exception, since the flops' hold grows by 1.21 to 2.04 there, more than the check's 1.10.
On the layouts of release 1.5 the paths into the banks keep 73.2 ps (1.06 GHz) and 79.6 ps (1.2 GHz) of hold at SS with these derates, and a hold check derate of 2.25 (2.04 times 1.10) would take 57.5 ps of it.

Synthesis, placement, repair and the ECO all read these derates, so the layouts are built against the bank read of 370.6 ps at SS.
At SS the 400 worst setup ends of the 1.2 GHz grade are all bank reads of the probe, from +2.0 ps, and those of the 1.06 GHz engine are 356 bank reads from +22.7 ps and 30 bank inputs from +29.9 ps (OpenROAD's timer through the setup-class scripts on the layouts of runs r29 and r28).
The layouts of commit 198817d, built against the 10% derate, fall to -89.1 and -109.1 ps of setup at SS with these derates (run r27).

Every timing figure that rests on the macro's typical-only view is an estimate.
This covers the probe paths and the bank inputs, and hold from and into the banks, in every grade.
You can rerun the derivation with ``python3 scripts/corner_ratios.py``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - ``clk``
     - 943 ps
     - Port ``clk`` through ``cep_clock_mux``
     - func
   * - ``cfg_clk``
     - 1886 ps
     - Generated on the output of the configuration clock gate, edges 1, 2 and 5 of ``clk``
     - func
   * - ``test_clk``
     - 10 ns
     - Port ``test_clk`` through ``cep_clock_mux``
     - shift

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.
``cfg_phase`` is registered on ``clk``, and the register enables the gate that makes ``cfg_clk`` in the following cycle.
The interface document states the contract on ``cfg_phase``.
Transfers between ``clk`` and ``cfg_clk`` are synchronous and timed.
A one-cycle pulse on ``cfg_clk`` spans two core cycles, so the configuration registers pass their commands to the core as toggles, which the core turns into single-cycle pulses.

Both resets are synchronous at the pins, ``rst_n`` on ``clk`` and ``s_axil_aresetn`` on ``cfg_clk``.
No flop has an asynchronous reset, because no ASAP7 scan flop has one.
A synchronous reset acts only on a clocked flop, so each domain's registered reset is ORed into every root and leaf gate enable of that domain.

Mode ``func`` has ``clk`` and ``cfg_clk`` with ``test_mode`` and ``scan_en`` held at 0.
Mode ``shift`` has ``test_clk`` with both held at 1, and ``scan_en`` opens every clock gate.
Full scan uses eight chains, stitched by location after global placement.
After the clock tree, each chain is ordered again within its own flops, weighing the hold skew between neighbours against wire, because a hop onto a late and unshared branch of the tree misses hold in shift.
In run r11 this cut the hops with more than 5 ps of skew from 5,874 to 2,270 and the chain wire from 35.3 to 26.2 mm.
ASAP7's scan flop has only an inverted output, so chains invert.

The event ready register takes both reset inputs as well as the registered resets, so the event port closes in the cycle after the edge that samples either reset low, as the AXI4-Lite readies do.
``s_axil_aresetn`` is timed on ``cfg_clk`` and may arrive after the core edge in the middle of the configuration cycle (900 of 1886 ps at 1.06 GHz), so the ready register on ``clk`` uses it only at core edges that are configuration edges, through the registered ``cfg_phase`` that opens the configuration clock gate, and masks it at the edges between them.
The functional constraints give that path two core cycles for setup and keep its hold check at the launching edge.
The four-state run holds ``s_axil_aresetn`` unknown at every core edge between configuration edges and fails if any output becomes unknown, which shows that no register on ``clk`` samples it there.

Clear sequence and the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cep_bist`` runs the bucket clear after a core reset, after a march, after a configuration reset that ends a march, and when the core sees CTRL.ENABLE rise.
A rising ENABLE with events still in the engine first waits in a drain state until the engine is empty, as a BIST start does before its march, so that no item that issues after the rise writes an entry behind the clear.
The nodes keep issuing in the drain state, because ``maint_active`` stays low until the clear itself begins.
A rise during a march starts no clear of its own, because the march ends with one.

The AXI4-Lite ready registers run on ``cfg_clk`` and act only at every second core edge, so they must see a clear coming up to two core cycles before its first cycle.
``cep_bist`` gives them ``clear_ahead``, high in the cycle in which the core sees the rise, in the drain state, in the last march cycle and the check state that precede the clear at the end of a march, and in a cycle in which a configuration reset aborts a march or a drain.
With ``clearing`` and the resets it keeps the readies low from the first cycle of every clear, whichever parity its first edge has, until the first configuration edge after it ends.

Ingress registers each accepted beat together with the ENABLE that the core saw in the cycle of its acceptance, and a beat accepted while matching was disabled leaves the input register empty.
The core copy of ENABLE changes at the edge that registers the beat, so judging the beat in the next cycle with that copy would apply the new value to the last beat of the old one.

Clock gating
~~~~~~~~~~~~

Clock gates sit at two levels, and at three in the bucket state and the queue of each node.
A root gate for each join node and each unit (ingress, egress, configuration, counters, BIST) is placed near the clock root.
Each node also has a state gate and a queue gate there, which open a cycle ahead of any bucket-state update and of any push or head load.
Leaf gates serve each register group (bucket row, pipeline register, SRAM bank), and synthesis infers most of them from the register enables.
Root-gate enables come from flops that are computed one cycle ahead from the queue and pipeline occupancy, because the root gates see the clock early.
An arrival at a port can't be predicted, so the port registers (event input register, AXI4-Lite address and data registers) hang on leaf gates off the ungated trunk, enabled in the same cycle by ``valid`` and ``ready``.
Every root and leaf enable also includes its domain's registered reset, and the node enables include the clear sequence, BIST and purge requests.
When the block is idle only the root tree, ``now``, the tick and the purge scheduler run.

Between the state gate and the rows, one gate (``u_state.gen_group[g].u_group_gate``) serves each group of 16 rows, selected by bits 7 to 4 of the row.
It opens in exactly the cycles in which a row of its group is written: a step of the clear sequence, a group write from the issue stage, or a purge clear from the compare stage.
Each row keeps its own inferred gate below it.
A reset writes no row, so no reset term enters a group or row enable.
In a row enable it would load every row with the clear branch of its update in a reset, so ``any_valid`` would rise and wake purge while matching is disabled.
In a group enable alone it would open every group gate in a reset for nothing.
A state clock edge reaches the 16 group gates, and each group that is written passes it to its 16 row gates, where all 256 row gates took it before.
With *n* groups and *w* of them written in a cycle, an edge reaches *n* + 256 *w* / *n* gate pins, which is least at *n* = 16 for *w* = 1.
One group is the usual case, because the purge clear of an event's probe and the group write that follows it fall in one cycle on one row.

Between the queue gate and the store, each of the seven store entries (``u_queue.gen_entry[i].u_entry_gate``) and the head (``u_queue.u_head_gate``) has its own gate.
An entry's gate opens when a push is possible and the write select points at the entry, and the head's when the head is loaded, so their 304 flops need no enable of their own.
Each entry is a register of its own, since an array written on seven clocks is read as a memory by the sign-off's mutant proofs, which then prove no mutant equivalent.
Every explicit gate takes ``scan_en`` as its test enable, so scan shift opens it.
An entry is still written in every cycle in which a push is possible, because the push arrives late on the probe path.
With the push in the entry enables as well, the entry gates hold the worst end of the routed layout, +61.9 ps at SS, but the release proof below finds no relation between the registers within its budget, because an entry then keeps its old value where 1.3 takes data that is never read.

A gate sees the clock earlier than the flops that launch its enable, about 160 ps at SS for a group gate, so its enable has less time than their data.
The store entry enables come straight from registers.
A group enable is decoded in its own cycle from the row of the update, and its issue term runs beside the bucket-state loop.
No row is known a cycle ahead of the issue condition, so the group enables are not registered, and their timing is closed at SS with OCV instead.
On a trial layout of the 1.4 RTL with 1.3's flow settings (an ECO setup margin of 80 ps) the worst group enable had +173.8 ps of setup slack at SS (node 1, from ``stage_row`` through the clear term), its paths through the issue term from ``write_phase`` and the queue head at least +251.5 ps, the head gates at least +312.7 ps and the entry gates +429.6 ps, where the worst end of that layout had +78.5 ps. On the layout of run r22 every end, these enables among them, has at least the sign-off's +41.9 ps.

Floorplan
---------

The core is a rectangle of about 1.4:1 with its long edge north, at 53% starting utilization of cells and macros.
Its outline was derived from the synthesis at RTL freeze and is fixed in the floorplan settings since, so that pins, bumps, banks and the power grid stay where they are.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that paces the purge scanner.
At that point synthesis gives 50,971 cells with ``EMIT_DEPTH`` at 8, and 53% starting utilization gives a core of 212.544 x 151.740 um (32,251 um2) inside a die of 216.864 x 156.060 um (33,844 um2).
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The fix of design review row F1 (commit c1a2382) gives 51,148 cells in the flow's synthesis, in run r09 and again in run r11, and they start at 52.9% of the same core, within the 1.5 points of 53% that the floorplan check allows.
The sign-off command reports 12 cells fewer (51,136 in r11).
After placement, timing repair, the clock tree and the post-route ECO, the layout of run r11 holds 61,154 cells without fill, 56,470 of them logic cells, at 58.4% utilization of the core.
The revision ties of design review row E3 (commit d9acaf6) are the second change, and they give 51,139 cells in the flow's synthesis in run r14 (51,127 in the sign-off command's count).
With the 795 spare cells and the 8 revision partners, which the floorplan check adds to the start, they fill 53.2% of the core.
The layout of r14 holds 61,993 cells without fill, 57,309 of them logic cells, at 58.7% utilization.

.. list-table:: Planned sizes
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 12 x 16.72 x 42.0 um
     - 8,427 um2
   * - Standard-cell area
     - Synthesis at RTL freeze, 50,971 cells
     - 8,465 um2
   * - Core area
     - (macros + cells) / 0.53
     - 32,251 um2
   * - Core outline
     - 1.4:1
     - 212.544 x 151.740 um
   * - North pin pitch
     - 388 pins over about 213 um
     - 0.55 um
   * - Bank group
     - two columns of 16.72 um and a 20 um channel, two banks of 42.0 um high with 1.92 um between them
     - 53.4 x 85.9 um
   * - Scan chain length
     - 15,083 flops of the fixed RTL (run r11) / 8
     - 1,885 or 1,886

The banks sit in three groups of four along the south edge, flush with the core edge: node 1 south-east, node 2 in the middle and node 3 south-west, so the data flows west from the input pins to the output pins.
A group is two columns of two banks.
The west column is mirrored (MY) so that its pins face east, the east column is unrotated so that its pins face west, and the channel of about 20 um between them holds the comparators, read data capture and write steering.
The placer has no region for any unit, so the units fall where timing and density put them.
In run r11 node 3's bucket state sits north of its group, and the bucket states of nodes 1 and 2 sit in the 26 um gaps west of their groups, between the bank groups.
The node queues spread over the upper field north of the groups.
Ingress sits under the input pins in the north-east and egress under the output pins in the north-west.
Configuration, BIST and counters sit in the upper field above node 2, and the configuration registers reach west to the AXI4-Lite pins.

The north edge carries, west to east, ``m_axis_match_tdata[0]`` to ``[127]``, ``m_axis_match_tvalid``, ``m_axis_match_tready``, then ``s_axis_evt_tdata[0]`` to ``[255]``, ``s_axis_evt_tvalid`` and ``s_axis_evt_tready``.
These 388 pins alternate between M5 and M7.
The west edge, above the bank groups, carries the AXI4-Lite port, the clock, the resets, ``cfg_phase`` and the test pins.
Signals route on M2 to M7.
Global routing keeps a quarter of each layer's capacity in reserve, but only 5% of M6's, because M6 carries no cell pins and is the only horizontal layer over the banks, where the global router reaches every bank pin (run r14).

Spare cells
~~~~~~~~~~~

Spare cells let a fault that is found after the base layers are made be mended in metal alone.
They are placed in clusters of 15 cells, one row high and 7.074 um wide (1.910 um2).
The mix follows the cells that the netlist uses most (SDFHx1, AO32x1, INVx1, the AO, OA and AND families) and the gates that a typical fix needs.
Every combinational spare is RVT, since spares are idle for the life of the part and RVT leaks least, and the clock gate is the LVT cell that synthesis infers.

.. list-table:: Cluster mix
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use in a fix
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - Inversion, and a repeater with the second one
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - Repeater or delay
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - Gating a term, or a small function built from several
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - Inverting AND-OR and OR-AND terms
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - Two-input select, in place of a mux
   * - ``AO32x1_ASAP7_75t_R``
     - 1
     - The netlist's most used gate, for an enable or select term
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - Parity, compare and key-hash terms
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - A register, the netlist's flop
   * - ``ICGx1_ASAP7_75t_L``
     - 1
     - A clock gate for a new register group
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - Ties every input of the cluster low

Clusters stand on a grid with its origin at (9.008, 12.960) um and a pitch of 19.872 x 21.600 um (368 sites by 80 rows), whose columns meet the centres of the channels in and between the bank groups.
Of its 77 points, the 24 that fall on a bank or its keep-out get no cluster, which leaves 53 clusters over the logic field and the channels.
They are placed after global placement, each in the free row span nearest to its point, and fixed.
Every spare input is tied low by the cluster's own tie cell, and every output is open.
The spare flop and clock gate take the clock net of the nearest functional flop, so that the tree gives them a leaf, and every other input is tied low.
A clock pin tied off would leave an unclocked register for the flow's constraint check and the sign-off's ``constrained`` check.
The two clocked spares are therefore not dont_touch, which would stop the tree builder, while the other spares, the tie cells and their nets are.
Spares are named ``spare_cNN_<kind>`` in every stage, and timing repair, the scan stitch, the chain order behind the tree, the scan check and the floorplan check leave that pattern out.
A metal change keeps the names, so it lists the spares that it puts to use, and the equivalence script, the scan check, the spare check and the floorplan check read that list and treat those spares as logic.

In run r14 the 53 clusters hold 795 cells and 101.2 um2, which is 0.98% of the 10,281 um2 of logic cells.
No logic cell lies more than 22.5 um from the nearest cluster, and the largest distance to the nearest spare of one type is 25.6 um (the clock gate), within the 30 um that the spare check allows.
``make check-spares`` lists each cluster and these distances, and fails on a missing cluster, a spare input that is not tied low, a spare output with a load, or a spare flop on a chain.

Revision
~~~~~~~~

The low byte of ``ID`` is the layout revision (0x01 in release 1.0, 0x02 in release 1.1, 0x03 in release 1.2, 0x04 in release 1.3, 0x05 in release 1.4, and in release 1.5 0x06 for the 1.2 GHz grade and 0x07 for the 1.06 GHz engine).
Each of its bits is an instance of ``cep_revision_bit``, which holds one tie cell and is kept through synthesis, since synthesis folds a constant into the read logic and drops a tie cell that drives nothing.
After global placement an unwired tie cell of the other kind (``u_cfg.u_revision<i>.u_partner``) is placed beside each wired one (``u_cfg.u_revision<i>.tie.u_tie``), and both are fixed, so that any bit can be changed by moving its net from one cell to the other in metal alone.
The spare check fails on a missing partner or one that does not abut its tie cell in the same row.
The procedure of a metal-only change is in the integration notes, section Metal-only fixes.

Release 1.2: an input-stall flag in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``STATUS.STALLED`` on the 1.1 base layers, in metal alone.
Release 1.3 folds the change into the sources, and the files named below (``eco/``) stand in the 1.2 release commit ad99f8a, from which 1.2 is rebuilt.
The flag is one register on the free-running core clock in the configuration unit, set in every core cycle in which ``s_axis_evt_tvalid`` is high, ``s_axis_evt_tready`` is low and the core copy of ``CTRL.ENABLE`` is high, and cleared by the core reset register or the counter-clear pulse, which win over a set in the same cycle.
The interface document gives the exact cycles that software can rely on.
The same change moves revision bit 0 to its ``TIEHI`` partner, so that ``ID`` reads 0x4345_5003.

The 1.1 RTL, model, testbench and scripts stay as they are, and make still rebuilds the 1.1 database byte for byte.
The change is kept as patches in ``eco/`` to the RTL (``rtl.patch``), the model (``model.patch``) and the testbench and case generator (``bench.patch``).
``make eco-sources`` applies them to a copy in ``build/eco/sources`` and writes the copy's case files, and ``eco/design.json`` names the patched copy for the sign-off.
``make eco-synth`` synthesizes the copy into the change's reference netlist, with the 1.1 synthesis script.
The equivalence script then compares that netlist with the 1.1 synthesized netlist register by register and lists what differs in ``build/eco/equiv/change.rpt``: ``u_cfg.stalled`` is new, with 11 cells in its cone and the event port's valid, the ready register, ``enable_seen``, ``core_reset`` and the counter-clear pair as its leaves, ``s_axil_rdata[0]`` differs by the revision tie, and ``s_axil_rdata[1]`` reads the new register.

Mapping onto spares
^^^^^^^^^^^^^^^^^^^

No tool computes the patch, so the difference is written by hand as the edit list ``eco/stalled.edits`` on the routed 1.1 database.
It uses eight spares, listed in ``eco/stalled.spares``, from cluster 36, which lies beside the configuration unit's core-clock registers, and cluster 51, beside the event port's valid buffer and the ready register.

.. list-table:: Spares of release 1.2
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare_c36_sdf``
     - The flag register ``u_cfg.stalled``, output ``stalled_n``
     - D ``stalled_next``, clock ``clknet_leaf_47``, SI from ``enable_seen``, SE on the scan-enable net of its neighbours
   * - ``spare_c36_inv0``
     - ``stalled``, the flag's true value
     - ``stalled_n``
   * - ``spare_c51_buf0``
     - Copy of the event port's valid beside the port
     - The port buffer's output
   * - ``spare_c51_inv0``
     - Inverted ready beside the port
     - The ready register's true output
   * - ``spare_c36_ao32``
     - ``stalled_hold``: a refused beat with matching enabled, or the flag already set
     - Valid copy, inverted ready, ``enable_seen``, and ``stalled`` twice
   * - ``spare_c36_nand2_0`` and ``spare_c36_inv1``
     - ``stalled_next``: ``stalled_hold`` while neither clear is asserted
     - ``stalled_hold`` and the existing net that is low on ``core_reset`` or the counter-clear pulse
   * - ``spare_c36_ao22``
     - Bit 1 of the read data, inverted, with STALLED added for a read of ``STATUS``
     - The existing inverted bit 1 twice, the inverted ``STATUS`` decode and ``stalled_n``

The flop's D takes the true next value and ``spare_c36_inv0`` restores the true output, so the spare holds the same value as the reference netlist's register.
The read data's bit 1 keeps its register and its ``NOR2`` with the configuration reset: only that ``NOR2``'s second input moves to the ``AO22``'s output, which is low for a read of ``STATUS`` while the flag is set.
The valid copy and the inverted ready come from a spare buffer and inverter beside the port, so that the port's own nets gain one pin each and the long wires to cluster 36 (about 100 um) hang on spare drivers.

Every spare flop near the configuration unit sits on a gated leaf, and the only spare flop on a free-running leaf (cluster 5) lies 150 um away, where the valid and ready wires would need repeaters.
The flag's spare flop therefore moves its clock pin from ``clknet_leaf_4__015852_`` (the configuration unit's root gate, 25 sinks) to ``clknet_leaf_47_u_clock_mux_clk_out``, the free-running leaf of ``enable_seen``, ``engine_busy`` and ``beat_valid``.
Both leaves are routed again, so the metal stage times every register on them for setup and hold in both modes at both corners, before and after.
The flop joins chain 4 between ``enable_seen`` and ``engine_busy``, which share its leaf, so the chain holds 1,886 flops and one more inversion.

Results
^^^^^^^

The metal stage changes no cell and routes 21 nets again, and the sign-off's ``frozen`` check finds no change in the base layers, the pins, the pin order or the outline (runs r17 and r18).
In run r18 its timing sessions read the wires before the constraints, as the sign-off does, and every register on the two clock leaves keeps at least 19.9 ps of hold at FF (``beat_valid``, 23.7 ps before), the new scan hops 38.8 and 41.0 ps, and the valid's path to the flag 91.6 ps of setup at SS.
The sign-off of r17 read +77.7 ps of setup at SS, as for 1.1, and +3.9 ps of hold at FF in ``func`` on ``s_axis_evt_tdata[80]``, 0.8 ps less than in 1.1 on an unchanged path, because the event port's reference register, which the budgets take from the tree's mean arrival, moved to one that the fast clock reaches 0.8 ps earlier.
After the change 51 clusters are whole and 787 of the 795 spares free, and the nearest free ``BUFx2`` lies 30.8 um from one logic cell, beyond the 30 um that the base layout keeps.

Release 1.3: the input-stall flag in all layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the next all-layer revision.
The STALLED register, its set and clear terms and the ``STATUS`` read stand in ``rtl/cep_cfg.v`` as the 1.2 patch wrote them, on the free-running core clock, and the revision ties read 0x04 (``ID`` 0x4345_5004).
The model and the case generator take the flag and the new revision, and ``eco/`` leaves the tree.
The function at every port equals 1.2's, apart from ``ID``.
The outline, floorplan, clock tree plan, scan plan and locked limits are those of 1.1, and the flow settings too, apart from the spare clocks and the ECO stage's scan-enable drivers below.

Fold-in proof
^^^^^^^^^^^^^

In release 1.3, ``make fold-equiv`` (since replaced by ``make release-equiv``) took ``rtl/`` and ``eco/rtl.patch`` from commit ad99f8a, applied the patch, set the copy's eight revision ties to 1.3's values and proved the copy against 1.3's synthesized netlist with the first job of ``make equiv``.
The first job of ``make equiv`` proves 1.3's RTL against the same netlist, so the two RTLs agree at every output and macro pin.
Both decide all 1,155 compare points (171 outputs, 900 macro pins and the register inputs).
With the flag's clear term taken out of the copy the proof finds no relation within its budget and fails (exit 2 after 1,497 s).

Testbench
^^^^^^^^^

The main testbench gains the stall cases of 1.2 with a source that keeps to AXI4-Stream.
An offered beat stays valid, with its data unchanged, until it is accepted, and a held beat is an event of the case that the model takes where the port accepts it (after the clear sequence, a BIST run or a configuration reset).
The ``registers`` run checks the counters and STALLED after each stall case.
The one exception is a one-cycle probe, withdrawn after its cycle and never an event, used where a refusal must fall in one chosen cycle: three and four core cycles after a counter-clear write is taken during BIST, and in the last cycle of a core reset and the cycle after it.
A core reset withdraws an offered beat, as a source that shares the block's reset would.
The bench takes its case folder from ``+cases=`` (default ``tests/cases/``), and the four-state bench takes the expected ``ID`` from ``+expected_id``, which make reads from the model, so no bench names a revision or a build folder.

Three release faults of the flag each fail the ``registers`` run: ``stalled_clear_loses`` (a set wins over the clear in its cycle), ``stalled_clear_late`` (the clear a cycle late) and ``stalled_reset_input`` (the clear taken from the unregistered core reset).
The sign-off's mutants are caught 27 of 30 and 15 of 20, with the eight survivors of 1.2, and none drawn in the flag's logic; ten of eleven hand-made variants of the flag fail the bench, and the one left ignores a refusal only in the cycle of the BIST start pulse, which no held beat can reach.
Coverage reaches 99.5% of the lines and 99.0% of the branches.

Spares
^^^^^^

Each spare flop takes the clock net of its nearest functional flop after global placement, which near the configuration unit was a gated leaf in 1.1.
1.3 then gives each unit whose registers run on the free-running core clock the free-running clock on the spare flop nearest those registers, so that a later metal fix can add such a register without moving a clock pin.
Units are the first level of a register's name, and the top-level registers (the clock and reset logic) count as one.
Eight spare flops move, and the spare check fails when a unit's nearest free spare flop on a leaf without a clock gate above it lies beyond the cluster pitch of 19.872 um.

.. list-table:: Nearest spare flop on the free-running clock (run r20)
   :header-rows: 1

   * - Unit
     - Spare flop
     - Distance (um)
   * - Clock and reset logic (top level)
     - ``spare_c20_sdf``
     - 8.0
   * - ``u_cfg``
     - ``spare_c35_sdf``
     - 10.4
   * - ``u_ingress`` (ready register)
     - ``spare_c36_sdf``
     - 4.8
   * - ``u_egress``
     - ``spare_c22_sdf``
     - 10.3
   * - ``u_bist``
     - ``spare_c33_sdf``
     - 16.2
   * - ``u_stats``
     - ``spare_c22_sdf``
     - 16.8
   * - ``u_node1``, ``u_node2``, ``u_node3``
     - ``spare_c27_sdf``, ``spare_c23_sdf``, ``spare_c23_sdf``
     - 4.0, 1.8, 5.6

All 795 spares are free, and every type lies within 25.6 um of every logic cell (``INVx2``, the largest), within the 30 um limit.

Layout changes
^^^^^^^^^^^^^^

The router's timer counted the twelve banks' clock pins as sinks of the tree, because the kit's SRAM view lacks ``is_macro_cell``, so its mean clock arrival, from which the port budgets take their reference register, was taken over 12 sinks more than the sign-off's (14,792 against 14,780 in 1.2).
The run-time SRAM view now marks the bank as a macro, and both count 14,781 sinks on 1.3 with means 0.01 ps apart.

``scan_en`` is a constant in both modes, so no repair reads the slew of its buffer tree, while the sign-off judges every net.
The first 1.3 layout had an ``INVx1`` of that tree driving 11 loads at 322 ps at SS, over the 320 ps limit.
The post-route ECO stage now upsizes every x1 inverter and buffer of the tree (63 of 692), and the sign-off's electrical check passes.

Release 1.4: power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is an all-layer revision that cuts power on the function of 1.3.
Its function equals 1.3's at every port, and ``ID`` reads 0x4345_5005.
The testbench and the case data of the full-load, partial-load and idle runs are those of 1.3, and only the case data of the ``registers`` run change, with the identifier.
The RTL adds the row-group gates of the bucket state and the entry and head gates of the queue (section Clock gating), and moves the revision ties to 0x05.

.. list-table:: Cells and clock gates against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Cells from synthesis, as the sign-off counts them
     - 50,992 (r20)
     - 51,205 (r22)
   * - Inferred clock gates
     - 2,193
     - 1,156
   * - Explicit clock gates
     - 28
     - 100
   * - Cells of the routed layout, without fill
     - 61,575 (r20)
     - 62,160 (r23; 63,237 in r22)
   * - Clock buffers
     - 394 (r20)
     - 628 (r23; 891 in r22)
   * - Mean insertion and spread of ``clk`` at the flops, routed, SS
     - 344.4 and 46.6 ps (r20)
     - 399.9 and 55.9 ps (r23; 397.6 and 63.9 ps in r22)

The inferred gates fall by 1,056 on the queue data (352 a node) and rise by 19 elsewhere, because synthesis now gates the 128 data bits of the output register, which keep their multiplexer too.
In r22 the clock tree held 497 more buffers than 1.3's, and the planned tree of r23 holds 234 more (section Clock tree).
In r22 the new gates had 585 below them, 532 in the trees of the 24 entry and head gates, which each drive 304 flops, while the trees right under the queue and state gates held 24 where 1.3's held 140.

Release proof
^^^^^^^^^^^^^

``make release-equiv`` takes ``rtl/`` and ``design.json`` from 1.3's release commit 6177413, sets the copy's eight revision ties to 1.4's values and proves the copy against 1.4's synthesized netlist with the first job of ``make equiv``.
It then proves 1.4's RTL against the same netlist, so the two RTLs agree at every output and macro pin.
Each store entry of a queue is a register of its own in 1.4 (``u_queue.gen_entry[i].store``), where 1.3 held the entries in one array (``u_queue.store[i]``).
The proof gives the entries of 1.3's reference the new names (``RELEASE_EQUIV_RENAMES``), because with the names apart it finds no relation between the registers within its budget (exit 2 after 1,417 s).
The first proof decides all 1,155 compare points and the second all 1,371 (171 outputs, 900 macro pins and the register inputs), in 122 s together on 8 threads.
With the clear term taken out of the group enables the first proof finds no relation between the registers within its budget and fails (exit 2 after 1,480 s).
The proof compares the outputs and macro pins with the clock gates standing as enables, so it does not show that a gate stays closed when none of its registers is written.
A copy whose group enables carry the core reset passes it, because each row keeps its own gate below the group, and only the clock power shows the difference.

Mutants
^^^^^^^

The testbench is locked, so it gains no test for the new gates.
The sign-off's mutants are caught 26 of 30 and 15 of 20, against bars of 26 and 14, where 1.3 reached 27 and 15 on another draw, and four mutants are proved equivalent in each.
Three survivors lie in the rows of the bucket state, whose clock 1.4 changed.
In node 2 the decode of row 169 compares the purge row with 233 (bit 6 of the constant inverted), so the row misses its own purge clears and takes those of row 233.
Row 233 lies in group 14 and row 169 in group 10, whose gate opens only when group 10 is written, so a clear of row 233 reaches row 169 only in a cycle that also writes group 10.
Neither that nor a missed clear of row 169 shows at a port in any run of the bench.
In rows 161 of node 2 and 143 of node 3 the clear-sequence compare is inverted, so the row is cleared at the other rows of its group instead of at its own, and the sequence still ends with every row clear while nothing else writes a row.
The BIST start survivors (90 and 102) add the start in the request's second core cycle, where the start already drives the same two terms, and node 3's partial mask (97) stays 0 whatever its enable, because node 3 probes only at LENGTH 4.
These were traced to the ports and run against the real RTL over every run of the bench, with no difference at any output.
The survivors in a node's write phase, its wide-window decode and the purge scan row (24, 27 and 30) were not traced.

Power breakdown
^^^^^^^^^^^^^^^

``make power-breakdown`` splits the standard-cell power of a routed layout, for the full-load, partial-load and idle runs, into the lines below, each by unit, and gives leakage by threshold voltage with the cell count of each.
It reads the activity that ``make check-power`` writes and the same parasitics, and its lines add up to the power check's totals within 0.1%, or it fails.
Line 1d takes the share of each clock net's switching power that its wire capacitance carries, and line 2 is the flops' internal power read again with every pin but the clock quiet.
For every explicit gate, and for the inferred gates grouped by register, it gives the share of cycles in which the gate is open and the share of its flops that change when it is.

.. list-table:: Standard-cell power at full load by line, mW at SS
   :header-rows: 1

   * - Line
     - 1.3 (r20 netlist)
     - 1.4 (r22)
   * - 1a clock buffers and inverters
     - 3.265
     - 2.116
   * - 1b explicit clock gates
     - 0.051
     - 0.081
   * - 1c inferred clock gates
     - 1.536
     - 0.615
   * - 1d clock wires
     - 0.726
     - 0.690
   * - 2 register clock pins
     - 2.342
     - 2.345
   * - 3 register data
     - 1.476
     - 1.503
   * - 4 logic
     - 3.608
     - 3.495
   * - 5 leakage
     - 0.390 (2,075 SLVT cells)
     - 0.271 (1,171 SLVT cells)
   * - Total
     - 13.393
     - 11.115

On 1.3 the queue gate of each node is open in every full-load cycle and feeds 352 inferred gates, of which 44 pass the edge, and the trees under the three queue gates are the three largest places of the design (0.45 to 0.54 mW each in line 1a).
The state gate of each node is open in half the cycles and feeds 256 row gates for half a row written a cycle.
The ungated trunk takes 0.48 mW in every run, a third of idle power.
The 2,075 SLVT cells hold 40% of the leakage at 75 to 84 nW a cell, against 16 nW for LVT and 2.4 nW for RVT.
Every store write in the three power windows is thrown away: an entry is written in each cycle in which a push is possible, 1,599 times a node at full load, and no push goes to the store, because each goes straight to the head.

Fixes and their shares
^^^^^^^^^^^^^^^^^^^^^^

Each fix names the line of the breakdown that it reduces.
The shares come from trial layouts of the flow at the commits named in run r22, measured by ``make check-power`` at SS.

.. list-table:: Standard-cell power at full load after each fix, mW
   :header-rows: 1

   * - Step
     - Lines
     - Full load
     - Leakage
     - SLVT cells
   * - 1.3 netlist and flow
     -
     - 13.393
     - 0.390
     - 2,075
   * - Setup margin of 40 ps and threshold recovery in the ECO
     - 5, 4
     - 13.154
     - 0.271
     - 936
   * - Row-group, entry and head gates
     - 1a, 1c, 1d
     - 11.081
     - 0.303
     - 1,124
   * - Clock gates sized on RVT, tree of RVT buffers
     - 5, 1a
     - 11.215
     - 0.260
     - 1,186
   * - Release 1.4 (r22)
     -
     - 11.115
     - 0.271
     - 1,171

The gates cut the clock lines by about 2.1 mW and leave the rest as it was.
They add clock cells, 799 tree buffers against 394, most of them below the entry and head gates, so leakage rose again until the gates and the tree moved to RVT.
The tree builder sizes every gate by its load and had put 992 of the inferred gates on LVT, and most tree cells now stand below gates that are closed in most cycles, so their leakage outweighs their switching.
That step adds 0.13 mW at full load and saves 0.04 mW of leakage in every run, which the leakage target needs.

Two candidates were left out.
Writing a store entry only in cycles with a push would save the entry trees' switching, but the release proof then finds no relation between the registers (section Clock gating).
Repair's own power recovery sizes cells down only until the worst end reaches its margin, and the new wires of the 1,836 cells that it sized down at 40 ps took setup to 27.9 ps, so the ECO raises thresholds alone.

Setup margin and leakage recovery
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO repairs setup to one margin, 40 ps at SS, and no step after it repairs setup.
The sign-off's record check lets a slack move by 2% of the period, 18.9 ps, between the recorded run and a later run of the same release, and a speed grade 2% faster starts from the same slack and needs another 18.9 ps.
Their sum, 37.8 ps, rounds up to 40 ps, and the flow's extraction, which reads setup a few picoseconds below the sign-off's, adds to it.
From release 1.5 the 1.2 GHz grade is a layout of its own, so the 1.06 GHz engine keeps no share for it, and its margin is 25 ps: the record's 18.9 ps and the 6 ps by which the flow's extraction read setup above the sign-off's on the grade (run r28).
With the SRAM's corner derates the probe paths reach that margin, and at 40 ps recovery kept 1,585 SLVT cells and 0.307 mW of leakage at full load (run r27), where 25 ps gives 1,435 cells and 0.292 mW (run r29).
After the setup repair is routed, the ECO raises data cells one threshold step at a time (SLVT to LVT, LVT to RVT) on the extracted wires, cells with the most slack first, and keeps a step only while every path through the cell keeps the margin.
A path that still ends under the margin takes back every change on its cells and on the nets of its cells.
Flops and every cell on a clock net keep their threshold, because a flop of another threshold loads its clock leaf differently.
Threshold steps keep the cells' pins, so they need no new wires.
The hold cells that the ECO adds after this are RVT delay cells that take no end below the setup margin.
In r22 the recovery took 7,791 steps and took back 277, and the layout holds 1,171 SLVT cells (2.0% of its cells, at most 28%).

Clock tree
^^^^^^^^^^

The tree follows the gate structure and the plan below (section Clock tree plan, with its attempts).
The root gates of each node and unit, with the state and queue gates, stand in a row at the clock's entry on the west edge, so the trunk from ``clk`` to them is short and every gated subtree starts at the root.
The row-group, entry and head gates are placed by the placer beside the rows and entries that they clock, and the tree builder builds each gated subtree below its gate, balanced against the rest.
The tree is built of RVT buffers below an LVT root buffer, and every clock gate is sized on RVT, since most tree cells stand below gates that are closed in most cycles.
Its leaves aim at a slew of 70 ps at SS, where r22's took the builder's 37.5 ps, so that each leaf drives more flops.

.. list-table:: Tree of ``clk`` at SS, routed
   :header-rows: 1

   * - Figure
     - 1.3 (r20)
     - r22
     - 1.4 (r23)
   * - Buffers and inverters
     - 394
     - 891
     - 628
   * - Of which on the ungated trunk
     - 82
     - 93
     - 53
   * - Mean insertion at the flops
     - 344.4 ps
     - 397.6 ps
     - 399.9 ps
   * - Spread at the flops
     - 46.6 ps
     - 63.9 ps
     - 55.9 ps
   * - Delay cells added by the ECO's hold repair
     - not recorded
     - 7
     - 111
   * - Lines 1a to 1d, full load
     - 5.578 mW
     - 3.502 mW
     - 3.223 mW
   * - Lines 1a to 1d, partial load
     - 1.806 mW
     - 1.497 mW
     - 1.335 mW
   * - Lines 1a to 1d, idle
     - 0.700 mW
     - 0.709 mW
     - 0.558 mW

The 1.3 figures of the lines come from the 1.3 netlist rebuilt from commit ccef014, whose tree equals r20's (394 buffers, 344.4 and 46.6 ps).
Below the gates the tree of 1.4 has 575 cells where r22's had 798, and the trunk 53 where it had 93; lines 1a and 1d, which the goal names, come to 2.549 mW at full load, 1.094 mW at partial load and 0.516 mW at idle, against 2.806, 1.249 and 0.666 mW in r22.
The goal's insertion is missed: the mean stays at 399.9 ps against 1.3's 344.4 ps, because the longest branch runs from the queue gates at the clock entry along a 120 um wire to the entry and head gates and through subtrees that span each node's column, and every other branch is padded to it (section Clock tree attempts).
The new tree costs hold cells: the ECO added 111 delay cells at 111 ends, where r22 took 7, 109 of them for ends short at FF in ``func`` (39 on the event port's input registers in ``u_ingress``, 47 in the nodes, 17 in ``u_egress``), and its second round found no end left; its threshold recovery held setup at 40.0 ps.

Hold on the sign-off's timer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO's hold repair, the worst-path report and the metal stage's timing read hold with OpenROAD's timer on the layout's DEF, one mode at one corner a session.
The router's timer counts the port budgets from another reference register than the sign-off's and gives no clock reconvergence credit on a path from a port with a reference pin, which read the event port 1.2 ps above the sign-off in 1.3 and the configuration port about 16 ps below it.
In shift mode OpenROAD's timer passes no rising edge through a clock gate whose test enable is held at 1, so the sessions mark those enables as don't-care after the mode's case analysis.
On the 1.4 layout of r22 the ECO stage and the sign-off read the same hold at FF:

.. list-table:: Hold at FF in ``func``, ps (r22)
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Event port
     - +17.593
     - +17.593
   * - Configuration port
     - +36.321
     - +36.321
   * - Worst end
     - +5.070
     - +5.070

The worst-path report did not run on the r22 layout; on the layout of r23 and r24, with the planned clock tree, the ECO stage and the sign-off both read +7.372 ps on the event port, +28.647 ps on the configuration port and +5.002 ps at the worst end at FF, and the worst-path report +7.4 ps on the event port, to its one decimal.
On a trial layout of the 1.3 netlist with this flow, the ECO stage, the worst-path report (on the sign-off's parasitics and on its own extraction) and the sign-off's slack check all read +6.433 ps on the event port, +21.749 ps on the configuration port and +5.101 ps at the worst end at FF, where the router's timer had read the event port 0.6 to 1.2 ps above the sign-off.

Spare flops of the units
^^^^^^^^^^^^^^^^^^^^^^^^

A metal fix that adds a register to a unit that runs on the free-running clock needs a spare flop on that clock within the spare check's reach, the smaller grid pitch of 19.872 um.
Up to r22 the spare stage gave each such unit the cluster flop nearest to its free-running registers, which can lie about 20.7 um away before legalization moves the registers, and on r22 the flop of ``u_egress`` lay 28.9 um from ``push_possible``.
From release 1.4 on, the spare stage gives each of the nine units with registers on the free-running clock (the top level, ``u_bist``, ``u_cfg``, ``u_egress``, ``u_ingress``, the three nodes and ``u_stats``) a flop of its own, ``spare_f_<unit>_sdf`` (``SDFHx1_ASAP7_75t_R``), with its own tie cell ``spare_f_<unit>_tie``.
The pair stands in the free row span nearest to the unit's free-running register that lies closest to the centre of all of them, right after global placement, on that register's clock net, and is fixed, so that legalization, repair and the ECO leave it where it is.
The cluster flops keep the clock of the nearest functional flop, as every other cluster cell keeps its place.
``make check-spares`` reads each unit's own flop: fixed, tied low by its own tie, on a free-running clock, and within the reach of the unit's nearest free-running register, in the DEF and in the netlist; a unit without its own flop, or a flop of its own for a unit with no free-running register, fails the check.
The reach stays at 19.872 um.

Clock tree plan
^^^^^^^^^^^^^^^

The plan builds the tree from the gate structure of section Clock gating, and was written before its first attempt.

Where the gates sit.
The root gates (every ``u_root_gate``, the queue and state gates of each node, the ingress time gate and the configuration gate) keep their row at the clock's entry on the west edge, so the ungated trunk from ``clk`` through the clock select to them is a few microns long, and a closed root gate also stops the long wires to its unit, which matters in partial load and idle.
The entry, head and row-group gates move to the centre of their loads before the tree is built, and legalization puts them on the nearest free sites.
Global placement leaves them by their enable logic: the entry and head gates stood 14 to 49 um from the centre of their 304 flops and the row-group gates 7 to 23 um from their 16 row gates (r22, before the tree), so each subtree reached its far flops through more levels than its near ones.
The bank gates each clock one SRAM pin and stay by their enable logic; the inferred gates already stand within a few microns of their five to seven flops.

Buffer choice and clustering.
On the trunk and below the root gates, which run in every cycle that their unit runs (r22: the node root and queue gates open in all cycles of the full-load window), the tree's cells take LVT, the fast flavor of the same cells, after the tree is built, and the builder then evens out the tree once.
These levels set the insertion of every flop, and they hold a few hundred of the tree's cells, so the leakage that LVT adds is about 15 nW a cell.
Below the entry, head, row-group and bank gates and the inferred gates, which open in at most half the cycles of full load, the cells stay RVT, and the leaves aim at a slew of 55 ps at SS in place of the 37.5 ps that the builder takes from the libraries, so that a leaf drives more flops.
At typical that slew is about 40 ps, against the sign-off's clock slew limit of 60 ps (26.3 ps in r22).

Skew.
Within a node every gated subtree shares paths with the others (entry flops to the head register and the compare stage, the push data from the root-gated pipeline into the entries, the row flops to the state read), and the port budgets count from the mean arrival, with the sign-off holding port registers within 30 ps of it.
No path gains from skew on purpose, so the tree is balanced to one insertion, as the builder does by itself, and the ECO keeps its margins of 40 ps for setup and 5 ps for hold.
What the plan drops is the padding that the builder adds to short branches to match a long gated subtree: with each leaf gate at its centre and the upper levels fast, the longest branch is shorter, and so is the padding.

Attempts.
Each attempt is judged on the routed layout before the ECO, with the power check and its breakdown at SS, and the tree report:
attempt 1 moves the leaf gates alone;
attempt 2 adds the relaxed leaf slew;
attempt 3 adds the fast upper levels.
The plan expects about 650 buffers, a mean insertion at SS of about 340 ps, a spread of at most 60 ps, and lines 1a and 1d together below r22's 2.806 mW at full load and 1.249 mW at partial load.
The goal is lines 1a plus 1d below r22's at full and partial load, with a mean insertion at SS of at most 1.3's 344.4 ps, and setup and hold closed by the ECO at its present margins.

Clock tree attempts
^^^^^^^^^^^^^^^^^^^

Each attempt ran the flow to the routed layout before the ECO, on the spare stage above, with eight threads.
Power is ``make check-power`` and ``make power-breakdown`` on that layout at SS; buffers, insertion and spread are ``make clock-report``'s at the placement stage after repair, on estimated wires, which read about 30 ps above the routed ones (r22: 427.1 against 397.6 ps).
Attempts 4 and 5 were added after the readings of the first three.

.. list-table:: Attempts on the routed layout before the ECO, SS
   :header-rows: 1

   * - Tree
     - Buffers
     - Mean and spread at the flops
     - 1a + 1d, full load
     - 1a + 1d, partial load
   * - r22's (builder's stock settings)
     - 891
     - 427.1 and 40.6 ps
     - 2.804 mW
     - 1.249 mW
   * - 1: leaf gates at the centre of their loads
     - 1,074
     - 432.6 and 32.4 ps
     - 2.975 mW
     - 1.281 mW
   * - 2: as 1, leaves at 55 ps
     - 917
     - 424.6 and 30.8 ps
     - 2.681 mW
     - 1.158 mW
   * - 3: as 2, upper levels on LVT
     - 917
     - 409.8 and 96.5 ps
     - 2.755 mW
     - 1.205 mW
   * - 4: leaves at 55 ps, gates left
     - 889
     - 420.5 and 37.5 ps
     - 2.614 mW
     - 1.119 mW
   * - 5: leaves at 70 ps, gates left
     - 628
     - 426.1 and 35.7 ps
     - 2.548 mW
     - 1.094 mW

Attempt 1 read the cause the plan had missed: moving a leaf gate to its centre shortens its own subtree, and the builder then pads it back to the longest branch, which does not run through those subtrees alone, so it added 183 buffers.
Attempt 3's LVT cells sped up every branch by a different share, most of all the padded branches of the trunk, and the builder's round of evening out made slack worse and was undone, which left 96.5 ps of spread.
The relaxed leaf slew was the one step that paid, and it pays more without the moved gates, since the padding stays as it was.
Line 2, the flops' clock pins, rises with the slower edge by 0.02 mW at full load (2.368 against 2.345 mW), less than a tenth of what the tree saves.
Attempt 5 is the tree of release 1.4: 70 ps at SS is about 49 ps at typical, against the sign-off's clock slew limit of 60 ps.

No attempt reaches a mean insertion of 344.4 ps.
In attempt 2 the longest branch runs from ``clk`` through the root buffer and the select (38 ps at the select's input) to the queue gates at the clock entry (105 ps at their clock pins), along a 120 um wire from there to the node's entry and head gates (252 ps at the head gate of ``u_node2``), and through a subtree that spans the node's whole column to the entry flops, about 425 ps on estimated wires.
Every other branch is padded to it: the root gates' clock pins, a few microns from the select, see 105 to 299 ps.
The entry subtrees span the column because an entry's 304 flops lie beside the matching bits of the other entries, where the data paths want them, 43 to 79 um wide and 131 to 143 um tall.
A shorter tree needs the queue gates moved to their nodes, which puts those long wires on the ungated trunk in idle and partial load, where the ratios had 3.2 and 2.8 points left in r22, or the entries grouped, which lengthens the data paths; neither is tried in 1.4.

Release 1.5: the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds a faster speed grade, ``cep_top_1200``, for a card whose stream switch runs at 1.2 GHz.
The grade is a layout of its own, built from the same RTL, testbench and case data as the 1.06 GHz engine, with 1.4's outline, pins, pin order and bank placement, so either grade fits the same engine slot.
The 1.06 GHz engine stays 1.4's layout.

.. list-table:: Speed grades
   :header-rows: 1

   * - Item
     - ``cep_top``
     - ``cep_top_1200``
   * - ``clk``
     - 943 ps
     - 833 ps
   * - ``cfg_clk``, every second core edge
     - 1886 ps (530 MHz)
     - 1666 ps (600 MHz)
   * - ``test_clk``
     - 10 ns
     - 10 ns
   * - Event port, outside
     - 380 ps
     - 336 ps
   * - Match port, outside
     - 420 ps
     - 372 ps
   * - AXI4-Lite, outside, on ``cfg_clk``
     - 900 ps
     - 796 ps
   * - ``rst_n``, ``cfg_phase``, and the scan ports in ``func``, outside
     - 300 and 470 ps
     - 266 and 416 ps
   * - Total power at full load, SS (``power_mw``)
     - at most 26.6 mW
     - at most 30.1 mW
   * - Revision, ``ID`` low byte
     - 0x05
     - 0x06

The outside delays keep the share of the cycle that they have at 1.06 GHz, rounded up to the next picosecond, and this holds for the project's own budgets of the reset, the phase and the scan ports too.
Uncertainty stays 28 ps for setup and 8 ps for hold.
An SRAM keeps its energy of 1.886 pJ an access, so a bank accessed in every cycle draws 2.26 mW at the grade, and the power and IR checks take that from the period.
Every other target of the requirements holds at the grade as written.

Build of a grade
^^^^^^^^^^^^^^^^

``make GRADE=1200`` builds the grade, and ``make`` alone the 1.06 GHz engine.
Each grade has its own design file (``design.json``, ``design_1200.json``), sign-off configuration (``signoff/cep_top.toml``, ``signoff/cep_top_1200.toml``), constraints, flow settings and build folders (``build/flow``, ``build/flow_1200``).
The design file gives the first clock's period, which the sign-off hands the testbench as ``+period_ns`` and which every own script reads from the design file of its build and prints.
The power check, the power breakdown and the IR activity also stop when the grade's constraints give ``clk`` another period than its design file.
The revision is the define ``CEP_REVISION`` of the design file, 8'h05 where none is given; ``design.json`` gives 8'h07 and ``design_1200.json`` 8'h06.
The model takes the revision as a value, each grade has its own ``registers`` case (``registers`` and ``registers_1200``), and the four-state run and the metal trial expect the model's ID at the design file's revision.

The constraints of both grades are written from one set of templates by ``constraints/grades.py``, which holds the grade table above and checks that each delay is the 1.06 GHz share of the cycle, rounded up.
A grade's flow settings are a file of their own (``flow/settings_1200.tcl``), read after ``flow/settings.tcl`` in every layout session, so that a setting of the grade leaves the 1.06 GHz stages and their hashes as they are.
The floorplan, pins, grid, spares and revision settings stay the shared ones, and the floorplan and spare checks read them from ``flow/settings.tcl``.
A change that reaches the 1.06 GHz build (an RTL change, or a shared flow script or constraint that changes a result) makes a new layout of that engine, with a revision of its own and a new sign-off against 1.4's power targets.
The interface mends and the SRAM's corner derates of release 1.5 did so, and the 1.06 GHz engine of 1.5 reads 0x07.

Trial at 833 ps
^^^^^^^^^^^^^^^

The trial (run r25) took 1.4's RTL and flow with the grade's clocks and budgets alone to the routed layout before the ECO.
Synthesis ran at 833 ps, which took more cells to LVT (10,781 against 8,878 in r23 at the same stage), and the layout starts at 53.1% of the core.
On OpenROAD's timer the trial met setup at SS by +46.0 ps and hold at FF by +1.3 ps before any post-route repair.
The 400 worst setup ends fall into these classes:

.. list-table:: Worst setup ends of the trial at SS, before the ECO
   :header-rows: 1

   * - Class
     - Ends
     - Worst
     - Cause
   * - Probe, out of the banks
     - 264
     - +57.0 ps
     - distance (about 100 um, 28.5 ps of wire) and 43 ps of skew, since a bank's clock pin is reached after the flops that its read data feeds
   * - Bank inputs
     - 100
     - +58.2 ps
     - distance, from the queue heads to ``wd_in`` (102 um, 24.5 ps of wire)
   * - Bucket-state loop
     - 0
     - above the 400
     -
   * - ``m_axis_match_tready``
     - 2
     - +75.2 ps
     - its budget; 9 cells inside the block
   * - Root-gate enables
     - 3
     - +46.0 ps
     - logic depth, 21.7 cells of time compare in 7.7 um (``u_node3.root_enable``)
   * - Other gating checks
     - 7
     - +58.6 ps
     - capture clock, the bank gates' clock pins early in the tree (101.5 ps of skew)
   * - Queue and egress
     - 8
     - +68.6 ps
     - distance
   * - Other
     - 16
     - +52.7 ps
     - logic depth, the 32-bit time count of ingress

Paths into and out of the banks lie 1.2 ps apart, so the banks' clock already sits where they balance.
The derates cost 12 to 22 ps a path after the reconvergence credit.
``m_axis_match_tready`` keeps far more than the 11 ps that 1.4's 73.0 ps at 943 ps less the 62 ps of its shorter inside budget suggests, because synthesis at 833 ps gives its path 263.5 ps inside the block.
``make GRADE=1200 setup-classes`` writes this table for any layout of the grade.
The trial timed the SRAM with the 10% derate. With the corner derates (section SRAM timing derates) the bank read takes 130.8 ps more at SS, and every one of the 400 worst ends of the grade's layout is a probe path.

Timing budgets at 833 ps
^^^^^^^^^^^^^^^^^^^^^^^^

The period is 833 ps, and 28 ps of setup uncertainty leaves 805 ps at SS before derates.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.06 GHz
     - 1.2 GHz
     - Trial, worst end
     - Release 1.5 at 1.2 GHz, worst end
   * - Probe
     - 915 ps
     - 805 ps
     - +57.0 ps
     - +2.0 ps
   * - Bucket-state loop and bank inputs
     - 915 ps
     - 805 ps
     - +58.2 ps
     - above the 400 worst ends
   * - Event input, inside
     - 535 ps
     - 469 ps
     - above the 400 worst ends
     - above the 400 worst ends
   * - Match output and ``m_axis_match_tready``, inside
     - 495 ps
     - 433 ps
     - +75.2 ps
     - above the 400 worst ends
   * - AXI4-Lite, inside, on the configuration clock
     - 958 ps
     - 842 ps
     - above the 400 worst ends
     - above the 400 worst ends

The trial's figures carry the SRAM's 10% derate and those of release 1.5 its corner derates, on the layout of run r28 before the sign-off's extraction.

Closure at the grade
^^^^^^^^^^^^^^^^^^^^

No class missed 833 ps in the trial, so none of the fixes in order of cost was needed: the grade keeps 1.4's clock tree and placement, and takes the RTL of the 1.06 GHz engine.
The tree on the grade's netlist holds 749 buffers with a mean insertion of 416.0 ps at SS and a spread of 56.8 ps in the trial, against 1.4's 399.9 and 55.9 ps.
Shortening it (the queue gates moved into their nodes, or the entries' flops grouped) would cut the 12 to 22 ps that the derates take after the reconvergence credit, which no class needs at this grade, and was not tried.

The ECO repairs setup to 20 ps at SS in the grade.
The record check lets a slack move by 2% of the period, 16.7 ps, between the recorded run and a later run of the grade, and the flow's extraction read setup 0.2 ps below the sign-off's in r23.
A margin of 20 ps covers both with a few picoseconds to spare.
1.4's margin of 40 ps also held room for a faster grade that starts from the same slack, and the 1.2 GHz grade has none above it; the 1.06 GHz engine of 1.5 keeps 25 ps (section Setup margin and leakage recovery).
Leakage recovery follows the setup repair as in 1.4 and keeps every end at 20 ps or at the routed layout's worst slack, and hold is mended to 5 ps on OpenROAD's timer as in 1.4.
With the SRAM's corner derates the routed grade starts the ECO at +2.5 ps, and sizing brings its bank reads only to +8.0 ps on the flow's extraction, which the sign-off reads as +2.0 ps (run r28).
The grade therefore meets setup without the 20 ps margin. A rebuild from the same sources gives the same layout, so the record check still holds, but a change that moves a probe path by a few picoseconds needs closure work.

What limits the speed of the grade is the bank read of the probe: 370.6 ps of clock-to-output at SS under the corner derates, then about 90 um from the banks' pins to the bucket-state rows and queues above them.

Results at the grade
^^^^^^^^^^^^^^^^^^^^

The record run r26 signed the grade off at 833 ps with SIGNOFF PASS: setup +21.7 ps at SS on a bank read of node 3 into egress, hold +5.08 ps at FF, and 29.15 mW at full load against the goal of 30.1 mW.

.. list-table:: Power and leakage of the two grades
   :header-rows: 1

   * - Figure
     - 1.06 GHz (r23)
     - 1.2 GHz (r26)
   * - Total power at full load, sign-off
     - 25.28 mW
     - 29.15 mW
   * - Standard-cell power at full load
     - 10.807 mW
     - 12.764 mW
   * - Idle and partial load against full load
     - 10.8% and 36.8%
     - 10.6% and 37.2%
   * - Leakage at full load
     - 0.287 mW, 1,405 SLVT cells
     - 0.318 mW, 1,515 SLVT cells
   * - Clock tree, mean insertion and spread at SS
     - 628 buffers, 399.9 and 55.9 ps
     - 728 buffers, 399.7 and 52.6 ps

Leakage and the SLVT count rise by 31 uW and 110 cells, far below the estimate of 0.7 mW and 8,400 cells at which partial load would reach its 40%.
The testbench steps its clock in whole picoseconds, so every simulation of the grade runs ``clk`` at 832 ps, which the sign-off accepts within 1% and the power breakdown within 0.5%.

Timing budgets
--------------

The period is 943 ps, and 28 ps of setup uncertainty leaves 915 ps at the slow corner before derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Content
     - Budget
   * - Probe
     - SRAM clock-to-output, four lanes (tag equality, 32-bit modular subtract and compare, attribute compare), hit rotation, push register
     - 915 ps, about 770 ps estimated before placement, about 800 ps of data path on the worst probe ends of release 1.5 (run r29) with the SRAM's corner derates
   * - Bucket state loop
     - 256-to-1 select of the row, ring-pointer arithmetic, bank enables (``ce_in``) and the row update
     - 915 ps, about 680 ps estimated before placement
   * - Event input
     - 380 ps outside, the rest to the input register at the pins
     - 535 ps inside
   * - Match output
     - Output register at the pins, 420 ps outside
     - 495 ps inside
   * - AXI4-Lite
     - 900 ps outside on the 1886 ps configuration clock
     - 958 ps inside

Hold is repaired before routing with a margin of -1 ps, so that ends which already meet hold take no cells.
The post-route ECO stage then times the routed layout on its extracted wires and repairs every end with less than 25 ps of setup slack at the slow corner (40 ps up to release 1.4).
It raises the threshold of data cells where their paths keep that margin (section Release 1.4, Setup margin and leakage recovery), and then mends every end with less than 5 ps of hold slack with delay cells that take no end below the setup margin.
Hold is read there by OpenROAD's timer on the routed DEF, one mode at one corner a session, which counts the port budgets from the same reference register as the sign-off and credits clock reconvergence on paths from the ports.
The margin of 5 ps is therefore the sign-off's.
Up to release 1.3 the ECO repaired setup to 80 ps and hold on the router's timer (run r14: setup at the slow corner from +52.9 to +79.5 ps, sign-off +77.7 ps of setup and +4.4 ps of hold).

Power
-----

The specification's power targets are ratios of standard-cell power at the slow corner: idle at most 15% of full load, and partial load at most 40%.
Full load is the testbench's sustained workload at one event every two cycles with full bucket rows.
Partial load is one event every eight cycles, and idle is no events with the purge unit tracking time.

The grid has M1 and M2 rails, M5 and M6 straps, M5 straps over the banks that join their M4 supply pins, and M7, M8 and M9 straps.
Bumps sit on M9 at 50 um pitch for each rail, the two rails offset by half a pitch, and IR analysis feeds each rail at the bump footprints.
The static drop must stay within 3% at 1.25 times full-load power, which is 2.4% at full-load power, since the drop scales with the current.
Each SRAM counts 2.0 mW times its enable rate in the full-load run.
The spares and revision partners draw 0.014 mW at full load, the clock pins of the spare flops and clock gates, and 0.002 mW of leakage (run r14).

Cells are LVT by default, SLVT only on paths that need it (at most 28% of cells), and RVT where slack allows.
