Danang-CEP interface
====================

This document states what you see at the ports and registers of ``cep_top``.
It is written so that a testbench and a reference model can be built from it alone.
Cycle numbers count rising edges of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous, at least four cycles
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - High in each core cycle that begins on a rising edge of the 530 MHz configuration clock
   * - ``s_axis_evt_tdata``
     - in
     - 256
     - ``clk``
     - Event beat
   * - ``s_axis_evt_tvalid``
     - in
     - 1
     - ``clk``
     - Event valid
   * - ``s_axis_evt_tready``
     - out
     - 1
     - ``clk``
     - Event ready, driven from a register
   * - ``m_axis_match_tdata``
     - out
     - 128
     - ``clk``
     - Match beat
   * - ``m_axis_match_tvalid``
     - out
     - 1
     - ``clk``
     - Match valid
   * - ``m_axis_match_tready``
     - in
     - 1
     - ``clk``
     - Match ready
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low, synchronous, at least two configuration cycles
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     -
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``test_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - Selects ``test_clk`` at the clock root, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - Scan shift enable, opens every clock gate, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``test_clk``
     - Eight scan chains

The AXI4-Lite port is timed on ``cfg_clk``, the 530 MHz configuration clock that is made inside the block from ``clk`` and ``cfg_phase``.
Drive and sample it on the rising edges of the chip's 530 MHz clock, which are the core edges that end a cycle in which ``cfg_phase`` is high.

Configuration clock
~~~~~~~~~~~~~~~~~~~

``cfg_phase`` is a level from the chip's clock controller.
It is high in each core cycle that begins on a rising edge of the 530 MHz clock, and low in the other cycles.
The block registers it, and the register enables the clock gate that makes ``cfg_clk``.
The gate therefore passes exactly the core edges on which the 530 MHz clock rises, and ``cfg_clk`` is in phase with it.
If you drive ``cfg_phase`` one cycle late, ``cfg_clk`` rises one core cycle after the 530 MHz clock, and every AXI4-Lite path loses a core cycle.
A testbench must check that every AXI4-Lite output changes only at a rising edge of its 530 MHz reference.

Event input
-----------

An event is one 256-bit beat, accepted in a cycle in which ``s_axis_evt_tvalid`` and ``s_axis_evt_tready`` are both high.
Four fields are taken from aligned lanes that the FIELDS register selects.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Bits
   * - key
     - 64
     - ``tdata[64*KEY_LANE +: 64]``, KEY_LANE 0 to 3
   * - timestamp
     - 32
     - ``tdata[32*TS_LANE +: 32]``, TS_LANE 0 to 7
   * - attribute
     - 16
     - ``tdata[16*ATTR_LANE +: 16]``, ATTR_LANE 0 to 15
   * - type
     - 8
     - ``tdata[8*TYPE_BYTE +: 8]``, TYPE_BYTE 0 to 31

Fields may overlap.

``s_axis_evt_tready`` is low while the core reset or the configuration reset is asserted (see Resets), from a write that raises CTRL.ENABLE until its bucket clear sequence ends, from a BIST start until the BIST ends, and when the first queue cannot take another item.
Otherwise it is high.
While matching is disabled (CTRL.ENABLE is 0), the port still accepts beats and discards them.
A discarded beat changes no counter and no state.
Each beat is matched or discarded by the CTRL.ENABLE that the core sees in the cycle that accepts it.
For a CTRL write whose BVALID rises at configuration edge E, a beat accepted in cycle E is judged with the old value, because the core sees the new one from edge E+1.
A beat that the port refuses while matching is enabled sets STATUS.STALLED (see Input stall flag).

Classification and hashing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Filter *i* (0 to 7) matches an event when its ENABLE bit is set and ``((type ^ VALUE) & MASK) == 0``.
The pattern has LENGTH positions, 2 to 4, and position *k* takes filter SEL\ *k*.
An event is at position *k* when *k* < LENGTH and filter SEL\ *k* matches it.
One event can be at several positions.

The key is hashed with CRC-32 in its reflected form (polynomial 0xEDB88320), starting from HASH_SEED, over the key's eight bytes, least significant byte first, with no final inversion.
The bucket is bits 7 to 0 of the result, and the key tag is bits 23 to 8.
Two events belong together when their bucket and tag are both equal.
Different keys with equal bucket and tag are treated as one key.
Because the hash is linear, HASH_SEED only relabels the buckets: which keys share a bucket or a tag does not depend on it, and no match or counter at the ports does either.

Time
~~~~

Timestamps are 32-bit counts that wrap.
The block keeps ``now``, the time of the latest accepted event, and a TIME_VALID flag.
A core reset and a rising edge of CTRL.ENABLE clear TIME_VALID.
While TIME_VALID is clear, no event is late, and the first event accepted with matching enabled loads ``now`` and sets the flag.
With TIME_VALID set, an event is late when ``(ts - now) mod 2^32`` is 2^31 or more.
A late event is counted in LATE_COUNT and then discarded, and it leaves ``now`` unchanged.
Every other event sets ``now`` to its timestamp.

With TICK not zero and TIME_VALID set, ``now`` also advances by one every TICK cycles while the engine is empty.
The first step comes TICK cycles after the first cycle in which the engine is empty, and the count restarts whenever the engine becomes busy.
The engine is empty when no event or match is held in ingress, the queues, the nodes, egress or the output register.
It becomes empty at most 12 cycles after the last event is accepted, if no match beats wait for the output, the output is not stalled and no event is held for a purge pass (see below).
A testbench that depends on the tick should leave gaps that keep every decision at least two ticks from its boundary.

Purge holds
~~~~~~~~~~~

Each node clears expired entries in passes over its 256 rows, and every accepted event that is not late passes through every node that holds entries, so that each node keeps up with the stream's time.
A node holds an event for one or more passes when the event lies 2^30 or more past the start of the node's last complete pass.
Such a pass steps one row each cycle, and an event is held at most 1,100 cycles at each node, 3,300 cycles in all.
A hold never changes a match or a counter, but it delays the engine's empty state and with it the tick, and the input can stall meanwhile.

A hold can only come for an event whose time lies 2^30 or more past a settled time.
The nodes settle at the first event accepted after a reset, an enable or a BIST run, and at the latest accepted event whenever the engine then stays empty for 18,000 cycles or more.
Up to 32 events can be in flight behind the last accepted one, so after such an event the engine becomes empty at most 12 + 32 x 3,300 cycles after the last acceptance.

Unwrapped time
~~~~~~~~~~~~~~

Each accepted event that is not late has an unwrapped time: the first after TIME_VALID is set takes its timestamp, and each later one adds ``(ts - now) mod 2^32`` to the previous value, where ``now`` includes the tick's steps.
All match rules below use unwrapped times, so a match never depends on how often the timestamps have wrapped.

Matching
--------

Patterns
~~~~~~~~

A match is a sequence of events *e0* to *eL-1*, with L = LENGTH, taken in order of acceptance, such that:

* each *ek* is at position *k* and was accepted and not late with matching enabled,
* all have equal bucket and tag,
* ``T(eL-1) - T(e0)`` is at most WINDOW, where T is the unwrapped time (equal times are allowed, and order is the order of acceptance),
* for each *k* from 1 to L-1 the predicate of node *k* holds between the attribute of *ek* and that of *ek-1*, and
* the partial match *e0* to *ek-1* is still held in node *k* when *ek* probes it (see below).

.. list-table:: Predicate codes (PREDICATE register, per node)
   :header-rows: 1

   * - Code
     - Holds when
   * - 0
     - always
   * - 1
     - event attribute equals entry attribute
   * - 2
     - event attribute differs from entry attribute
   * - 3
     - event attribute is less than entry attribute, unsigned
   * - 4
     - event attribute is greater than entry attribute, unsigned
   * - 5 to 7
     - always

Nodes and rows
~~~~~~~~~~~~~~

Node *k* (1 to 3) holds partial matches of length *k*.
Each entry holds the key tag, the start time (the time of *e0*) and the attribute of the latest event of the partial match.
Node *k* has one row of four entries for each bucket.
A row keeps the four entries last written into it, oldest first, and writing a fifth drops the oldest.
Each write into a slot that still holds a valid entry is counted in OVERWRITE_COUNT.

Each event is processed by node 1, then node 2, then node 3, and an event is processed by all nodes before the next event's processing at the same node.
At node *k*, for each event:

1. If the event is at position *k* (*k* < LENGTH), it probes its bucket's row.
   Each valid entry with the event's tag, with ``0 <= T(event) - start <= WINDOW``, and whose predicate holds, is a hit.
   The hits, oldest first, form a group of new partial matches, each with the entry's start and the event's attribute.
   At node LENGTH-1 the group is a set of matches.
   Elsewhere it is counted in PARTIAL_COUNT, entry by entry, and goes on to node *k*\ +1.
2. Then the group that the event brought from node *k*-1 is written into the row, oldest first.
   For node 1 this group is the event itself (start and attribute its own), if it is at position 0.

Probing comes first, so an event never joins a partial match that it made itself.
Entries older than WINDOW are removed by the purge unit at times of its own choosing, which never changes a match.

Match output
~~~~~~~~~~~~

Each match leaves as one beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 63:0
     - key of the last event
   * - 95:64
     - start timestamp (of *e0*, as received)
   * - 127:96
     - end timestamp (of *eL-1*, as received)

Matches leave in the order of their last events, and the matches of one event leave oldest entry first, one beat a cycle while ``m_axis_match_tready`` is high.
A beat stays offered, unchanged, until it is accepted.
Each accepted beat is counted in MATCH_COUNT.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, the first match of an event is offered (``m_axis_match_tvalid`` high) 9 cycles after the cycle in which the event was accepted, and at most 10.
A purge hold of the event, or of one ahead of it, adds its length to this.
The other matches of the same event follow in the next cycles.
The block sustains one event every two cycles at full load, whatever the depth of its queues.

Configuration registers
-----------------------

The AXI4-Lite slave takes one transaction at a time.
A write needs its address and its data, which may come in either order or together, and completes with one B response.
A read waits while AWVALID or WVALID is high, so a write goes first.
WSTRB is ignored: every write sets the whole word.
Address bits 1 and 0 are ignored.
A read of an unmapped address returns zero with SLVERR, and a write to one returns SLVERR.
A write to a read-only register completes with OKAY and changes nothing.

``AWREADY``, ``WREADY`` and ``ARREADY`` are low while either reset is asserted (see Resets), from a write that raises CTRL.ENABLE until its bucket clear sequence ends, and during the bucket clear sequence that ends a BIST.
They change only at configuration edges, so they rise again at the first configuration edge after the sequence ends.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4345_5007
     - [31:8] block code 0x434550, [7:0] REVISION (see the table of revisions below)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] BIST_START (write 1, reads 0), [2] COUNTER_CLEAR (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] STALLED, [2] BIST_RUN, [3] BIST_DONE, [4] BIST_PASS, [5] TIME_VALID
   * - 0x00C
     - BIST_FAIL
     - RO
     - 0
     - [11:0] one fail bit per bank, bank 4*(node-1)+slot
   * - 0x010
     - PATTERN
     - RW, locked
     - 0x0000_0002
     - [2:0] LENGTH (2 to 4), [6:4] SEL0, [10:8] SEL1, [14:12] SEL2, [18:16] SEL3
   * - 0x014
     - WINDOW
     - RW, locked
     - 0
     - [30:0] window in time units
   * - 0x018
     - PREDICATE
     - RW, locked
     - 0
     - [2:0] node 1, [6:4] node 2, [10:8] node 3
   * - 0x01C
     - FIELDS
     - RW, locked
     - 0
     - [1:0] KEY_LANE, [10:8] TS_LANE, [19:16] ATTR_LANE, [28:24] TYPE_BYTE
   * - 0x020
     - HASH_SEED
     - RW, locked
     - 0xFFFF_FFFF
     - CRC start value
   * - 0x024
     - TICK
     - RW, locked
     - 0
     - [15:0] cycles per step of ``now`` while empty, 0 for no tick
   * - 0x040 + 4*i
     - FILTER\ *i*, *i* = 0 to 7
     - RW, locked
     - 0
     - [7:0] VALUE, [15:8] MASK, [16] ENABLE
   * - 0x080
     - EVENT_COUNT
     - RO
     - 0
     - Events accepted with matching enabled, late ones included
   * - 0x084
     - LATE_COUNT
     - RO
     - 0
     - Late events
   * - 0x088
     - PARTIAL_COUNT
     - RO
     - 0
     - Partial matches formed at nodes before the last
   * - 0x08C
     - OVERWRITE_COUNT
     - RO
     - 0
     - Writes into slots holding a valid entry
   * - 0x090
     - MATCH_COUNT
     - RO
     - 0
     - Match beats accepted
   * - 0x094
     - NOW
     - RO
     - 0
     - ``now``

Bits not listed read as zero and ignore writes.
Counters are 32 bits and wrap.
They are cleared by a core reset and by writing COUNTER_CLEAR.
An increment that falls within two core cycles of the clear may be counted before or after it.

ID.REVISION is held by tie cells, and a metal-only fix changes it by rewiring them.
Software tells such a fix from the base release of the same layers by these bits.
Each release takes the next revision value, whether it is made in all layers or in metal alone.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - STATUS bit 1
   * - 1.0
     - 0x4345_5001
     - Reads 0
   * - 1.1
     - 0x4345_5002
     - Reads 0
   * - 1.2, metal-only fix of 1.1
     - 0x4345_5003
     - STALLED
   * - 1.3, all layers
     - 0x4345_5004
     - STALLED
   * - 1.4, all layers, same function as 0x04
     - 0x4345_5005
     - STALLED
   * - 1.5, 1.2 GHz grade ``cep_top_1200``, all layers
     - 0x4345_5006
     - STALLED
   * - 1.5, 1.06 GHz engine, all layers
     - 0x4345_5007
     - STALLED

Read ID.REVISION before you rely on STATUS.STALLED, because earlier releases read the bit as 0 whatever the port did.
Release 1.5 mends the port behaviour that the sections Event input, Configuration registers and Resets state, so releases up to 0x05 differ from it at the boundary of a CTRL write, at a rising ENABLE with events in the engine, at the start of a clear and in the first cycle of a configuration reset.

A locked register can be written only while CTRL.ENABLE is 0, the engine is empty (STATUS.BUSY is 0), no BIST runs and no clear sequence runs.
A write at any other time completes with SLVERR and changes nothing.
A write of a LENGTH outside 2 to 4 completes with SLVERR and changes nothing.

Writing CTRL with ENABLE rising clears TIME_VALID and starts the bucket clear sequence, which writes one row of every node in each of 256 cycles.
If the engine still holds events accepted before the rise, the sequence waits until they have completed, so they finish as they would without the write and their matches leave in order.
No entry therefore outlives the configuration that made it.
For a write whose BVALID rises at configuration edge E with the engine empty, the core sees ENABLE from edge E+1, the sequence runs in cycles E+2 to E+257, and ``s_axis_evt_tready`` is low in cycles E+1 to E+258, so the event port refuses beats for 258 cycles.
With events still in the engine, the sequence starts one core cycle after the engine becomes empty, and the port stays low for that much longer.
The AXI4-Lite readies are low over the same span, from the B handshake of the write to the first configuration edge after the sequence ends, so no status bit shows the sequence.
Note that a stalled match output keeps the engine busy, so after such a write the configuration port stays closed for as long as the match sink holds ``m_axis_match_tready`` low.
A rising ENABLE while a BIST runs starts no sequence of its own, because the clear that ends the march serves.
Writing ENABLE low stops new events from entering matching, and the events already accepted complete normally.

STATUS.BUSY is 1 while the engine is not empty.

Input stall flag
~~~~~~~~~~~~~~~~

STATUS.STALLED tells you that the event source had to wait for the block.
It is set at the end of every core cycle in which ``s_axis_evt_tvalid`` is high, ``s_axis_evt_tready`` is low and the core sees CTRL.ENABLE set, and it stays set until it is cleared.
The core sees a new CTRL value from the first core edge after the configuration edge that raises BVALID for the write.
A beat that is refused while matching is disabled leaves the flag unchanged.

With matching enabled, the port refuses beats, and so sets the flag, in these cases:

* under output backpressure, once egress, the nodes and the queues are full back to the first queue,
* during a purge hold, once the queues in front of the holding node are full,
* after a rising CTRL.ENABLE, from the first cycle in which the core sees ENABLE until the bucket clear sequence ends, with the drain before it,
* from a BIST start until the BIST ends, if CTRL.ENABLE is set,
* in the first three cycles of a configuration reset, and from the end of a core reset until its clear sequence ends.

Only a core reset and a write of CTRL.COUNTER_CLEAR clear the flag, and a configuration reset keeps it.
The clear of a COUNTER_CLEAR write acts at the end of the core cycle that begins one core edge after the configuration edge that raises BVALID for the write.
A refused beat in that same cycle does not set the flag, because the clear wins.
A refused beat in the next cycle sets it.

The resets act on the flag in these cycles:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cycles
     - STALLED
   * - Core reset
     - Every core edge after the first one that samples ``rst_n`` low, up to and including the first one that samples it high
     - Cleared
   * - Core reset
     - From the first cycle after the reset ends until the clear sequence ends
     - ``s_axis_evt_tready`` is low and CTRL.ENABLE keeps its value, so an offered beat sets the flag again
   * - Configuration reset
     - The three core cycles that begin at the configuration edge that first samples ``s_axil_aresetn`` low and one and two core edges after it
     - ``s_axis_evt_tready`` is already low while the core still sees CTRL.ENABLE set, so an offered beat sets the flag
   * - Configuration reset
     - From the core cycle that begins three core edges after that edge
     - Kept, because matching is disabled

To leave a core reset with STALLED clear, hold ``s_axis_evt_tvalid`` low until ``s_axis_evt_tready`` rises, or disable matching before the reset.
A read of STATUS offered in the first cycle after a core reset ends is answered after the clear sequence ends, and it shows any beat refused up to then.
After a configuration reset, such a read is answered at once and shows the kept flag.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A group write into a bucket row and the next event's probe of the same row
     - The probe sees the written entries. A group written in one cycle is visible to a probe issued in the next.
   * - Purge and a group write on one row in the same cycle
     - The write wins on its own slots, and purge clears only the others.
   * - A write into a full row
     - The oldest entry is dropped and OVERWRITE_COUNT counts it.
   * - An event older than ``now``
     - Dropped and counted as late; ``now`` is unchanged.
   * - An event at several positions
     - Each node probes before it writes, so the event never joins its own partial match.
   * - BIST start with traffic in flight
     - ``s_axis_evt_tready`` falls, the purge unit stops, and the march begins only when every queue, stage and the output register is empty. The bucket state is cleared when the march ends, and CTRL.ENABLE keeps its value.
   * - BIST start under output backpressure
     - The march waits until the offered beats are accepted.
   * - BIST start while a BIST runs
     - Ignored.
   * - Locked register write while matching is enabled or the engine is busy
     - SLVERR, no change.
   * - A write raising CTRL.ENABLE while the engine holds events
     - The events complete and their matches leave in order, and then the bucket clear sequence runs. ``s_axis_evt_tready`` and the AXI4-Lite readies stay low from the write until the sequence ends.
   * - A beat accepted in the cycle that begins at the configuration edge raising BVALID of a CTRL write
     - Judged with the CTRL.ENABLE of before the write.
   * - Events while matching is disabled
     - Accepted and discarded. A beat refused meanwhile leaves STATUS.STALLED unchanged.
   * - A refused beat and the clear of a COUNTER_CLEAR write in the same core cycle
     - The clear wins, and STATUS.STALLED reads 0. A beat refused in the next cycle sets it again.
   * - A refused beat in the first three core cycles of a configuration reset (see Input stall flag)
     - STATUS.STALLED is set, since the core still sees CTRL.ENABLE, and the reset keeps it.
   * - A read and a write starting in one cycle
     - The write goes first.

Resets
------

Both resets are synchronous and active low.
``rst_n`` acts on ``clk`` and lasts at least four core cycles.
``s_axil_aresetn`` acts on ``cfg_clk`` and lasts at least two configuration cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset alone
     - Clears ingress, queues, nodes, egress, counters, ``now``, TIME_VALID and STALLED, drops an offered match beat, stops a BIST in progress and clears its status bits, and then runs the 256-cycle bucket clear sequence. ``s_axis_evt_tready`` stays low until the sequence ends, for 257 cycles from the first cycle after the reset ends. The configuration registers keep their values, CTRL.ENABLE included.
   * - Configuration reset alone
     - Returns every register to its reset value, so matching is disabled. Every event and partial match held in ingress, the queues and the nodes, and every match held in egress behind the offered beat, is discarded. A match beat already offered stays offered until it is accepted. Counters, ``now``, TIME_VALID and STALLED keep their values. A BIST in progress, or the drain before the clear of a rising ENABLE, stops, and only then does the bucket clear sequence run. A clear sequence already running goes on to its end.
   * - Both
     - The effects of both.

While either reset is asserted, and during the bucket clear sequence, ``s_axis_evt_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low.
``s_axis_evt_tready`` is low from the first cycle after the core edge that first samples ``rst_n`` low, or the configuration edge that first samples ``s_axil_aresetn`` low.
The AXI4-Lite readies change only at configuration edges, so they are low from the first cycle after the first configuration edge that samples either reset low.
A beat accepted at the edge that first samples a reset low is discarded.
An access in the first cycle after a reset ends, or after the clear sequence ends, is served normally.

Built-in self-test
------------------

Writing CTRL.BIST_START starts a march C- test over all twelve banks in parallel.
STATUS.BIST_RUN is set from the write until the test and the bucket clear that follows it end.
STATUS.BIST_DONE and BIST_PASS are then set, and BIST_FAIL holds a fail bit for each bank.
A new start or either reset clears them.
The march writes and reads every word with all zeros and all ones: up (write 0), up (read 0, write 1), up (read 1, write 0), down (read 0, write 1), down (read 1, write 0), up (read 0).
The march takes 2,560 cycles, ten accesses a word, and STATUS.BIST_RUN stays set for about 2,820 cycles from the write's response, the clear included.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` runs at 100 MHz.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
The kit's scan flop has only an inverted output, so a chain may invert the data that it carries, and the number of inversions in each chain is given with the layout.
In functional mode both inputs are held at 0.
