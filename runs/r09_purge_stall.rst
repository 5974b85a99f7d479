r09: the purge stall and time that turns past a busy node
=========================================================

A probe of the frozen RTL (commit 04da5f2) found a node that stalls for ever.
It holds entries, its time has not moved since its last purge pass began, and the event at its head lies 2^31 or more past that pass.
The forced pass started only when node time moved, and node time could only move by issuing the head, so neither happened.
A second fault followed from the same cause: events at no pattern position never reached the nodes, so while the engine stayed busy they could move time 2^32 or more past a node's entries, and an expired entry then fell back into the window of a 32-bit compare.

The bench cases came first (commit ab98d15) and were run on the frozen RTL with ``signoff run --only bench``:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 17 s
           fail run/test=time_wrap: BENCH FAIL ... watchdog at 1220328 cycles
   Cycle 414482: Follow a jump of now at once
   ERROR at 410133.568 ns, cycle 434923: match beat 95 not seen in 20000 cycles
   ERROR at 413904.625 ns, cycle 438922: 008 reads 00000021, still not 00000000 under mask 00000001

Run one setup at a time, the jump case stalled for LENGTH 2 with a gap of one cycle and for LENGTH 4 with gaps of one and two cycles, the turn cases at 2^31 and 2^31 + WINDOW stalled, and those at 2^32 and 2^32 + WINDOW gave false matches.
The forced-pass edges (output backpressure, core and configuration reset, BIST start, tick, first event while time is not valid) passed on the frozen RTL.

The fix (commit c1a2382) makes every event that is not late pass through every node of the pattern, so that node time follows the stream.
A head 2^30 or more past the pass time is held while forced passes run, each at 2^30 past the last pass time, with node time moved up to it.
An idle node follows ``now`` in steps of at most 2^28, and a pass becomes urgent at 2^28.
The plan's Time compare section works the bounds through, and design review row F1 records the case.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 04da5f2
     - RTL c1a2382
   * - Bench runs passing
     - 15 of 16
     - 16 of 16
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20 (before the new cases)
     - 27 of 30, 15 of 20
   * - Line and branch coverage
     - 99.5%, 99.0%
     - 99.54%, 99.00%
   * - Longest hold of one event, three nodes in turn
     - stall
     - 1,039 cycles
   * - Synthesis cells
     - 50,971
     - 51,148

The mutant figures come from ``signoff run --only bench,mutants,coverage`` at commit c1a2382 with the final case files.
Two new survivors (26 and 29) change only when purge runs, which the interface leaves to the engine.
Mutant 29 was caught before by a part that assumed passes start at row 0, which the interface does not say, so that part now checks only what the interface states.
