r30: make signoff of both grades in a clean checkout
====================================================

Both grades of release 1.5, the 1.06 GHz engine ``cep_top`` (``ID`` 0x4345_5007) and the 1.2 GHz grade ``cep_top_1200`` (0x4345_5006), from the sources alone.
``make signoff`` ran in a fresh clone of commit 2b5357f beside the working checkout, with no ``build/`` (the target made it as a plain folder), so every stage ran from synthesis on, and the lock check compared the locked files.
The whole run took 199 minutes, 93 for the 1.06 GHz engine and 106 for the grade after it; CI's rehearsal shared the machine for the first 45 minutes.

Cause
-----

In a clean checkout ``make signoff`` at commit 7b3341f stopped at once with exit 2 and signed off neither grade.
Each grade's target sent its log to ``build/signoff-GRADE.log``, and a clean checkout has no ``build/``, so the shell refused the redirection before the grade's make began; the summaries that the target then printed did not exist.
The two-grade target had not run before: runs r28 and r29 signed off one grade each with ``make signoff-grade``, whose stages make their own folders.

Separately, a configuration reset that kept the predicate register's value passed every test: the runs read only CTRL, PATTERN, WINDOW, the first filter and HASH_SEED after a configuration reset, and wrote PREDICATE again before matching.

Fix
---

``make signoff`` makes ``build/`` first, removes the summaries of an earlier run so that a grade which stops early shows none, names the grades' logs when a summary is missing, and runs the grades one after the other, since each layout takes eight threads and the sign-off command runs one at a time (commit 2b5357f).

The ``registers`` run, after its write of every writable bit, writes HASH_SEED with zeros (its ones are its reset value), resets the configuration and reads every register (commits 5339b58 and f335f9e), so every register holds other than its reset value when the reset comes.
A copy of the project without the predicate's reset fails it, and so does a copy without the hash seed's:

.. code-block:: text

   ERROR at 1145.981 ns, cycle 1214: read of 018 gave 00000777, expected 00000000
   BENCH FAIL

   ERROR at 1164.841 ns, cycle 1234: read of 020 gave 00000000, expected ffffffff
   BENCH FAIL

At commit f335f9e the sign-off command's bench on the sources passes 16 of 16 items, and the mutants stay at 26 of 30 and 15 of 20.
The run below used commit 5339b58's case, which lacks the seed's write; ``make netlist-bench`` of both grades with commit f335f9e's case then passed on this run's routed netlists.
The release fault ``predicate_no_reset`` of both grades' configurations takes that reset out; this run, without ``--release``, does not plant the faults.

Sign-off
--------

No flow input changed since runs r28 and r29, and the layouts came out as theirs: the grade's routed DEF is r28's byte for byte (sha256 65054a5c...), and the 1.06 GHz engine's ECO, recovery and cell counts, and every sign-off figure, equal r29's (its DEF has sha256 66977d34...).

.. code-block:: text

   sign-off of cep_top at 2b5357f
   sign-off command: exit 0, SIGNOFF PASS cep_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: power_mw=25.308 period_ns=0.943 setup_slack_ns=0.022717 hold_slack_ns=0.005126 cell_area_um2=10249
   four-state, clock-report, eco-corners, check-floorplan, check-shares, check-scan, check-power, power-breakdown,
   check-enables, check-bist, check-spares, equiv, netlist-bench, worst-paths, views, pins-unchanged, ir-maps,
   metal-trial: PASS

   sign-off of cep_top_1200 at 2b5357f
   sign-off command: exit 0, SIGNOFF PASS cep_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: power_mw=29.331 period_ns=0.833 setup_slack_ns=0.002031 hold_slack_ns=0.005008 cell_area_um2=10383
   eco-corners: FAIL (eco corner: shift_fast setup 7712.6 ps, hold -3.1 ps)
   four-state, clock-report, check-floorplan, check-shares, check-scan, check-power, power-breakdown, check-enables,
   check-bist, check-spares, equiv, netlist-bench, worst-paths, views, pins-unchanged, ir-maps, metal-trial: PASS

   make: *** [Makefile:247: signoff] Error 2

The lock check passed for both grades, and the record check found every figure equal to ``runs/signoff.csv`` as runs r28 and r29 wrote it.
The own checks read as in those runs:

.. list-table::
   :header-rows: 1

   * - Check
     - ``cep_top``
     - ``cep_top_1200``
   * - four-state
     - ID reads 43455007
     - ID reads 43455006
   * - check-power (full load, idle, partial load, leakage)
     - 10.852 mW, 10.4%, 36.6%, 0.292 mW
     - 12.952 mW, 11.9%, 38.1%, 0.446 mW
   * - check-shares (SLVT cells)
     - 1,435 of 57,716 (2.5%)
     - 2,820 of 58,903 (4.8%)
   * - equiv (routed)
     - 35,007 of 35,007 points
     - 35,007 of 35,007 points
   * - netlist-bench, on the routed netlist with the new reset step
     - ``registers`` PASS
     - ``registers_1200`` PASS
   * - worst-paths (setup at SS, hold at FF)
     - +22.717 ps, +5.126 ps
     - +2.031 ps, +5.008 ps
   * - views
     - 27 ports meet their budgets
     - 27 ports meet their budgets
   * - ir-maps (VDD, VSS)
     - 0.84%, 1.12%
     - 0.95%, 0.93%
   * - metal-trial
     - one net routed again, its sign-off with the frozen check passes (16 checks), ID reads 0x4345_5087, the unchanged netlist fails
     - one net routed again, its sign-off with the frozen check passes (16 checks), ID reads 0x4345_5086, the unchanged netlist fails

Result
------

``make signoff`` now signs off both grades from a clean checkout, each with SIGNOFF PASS.
It still exits non-zero, as it must while an own check fails: the grade's ``eco-corners`` is the listed miss of ``signoff/pending``, shift hold at FF of -3.1 ps on the router's timer where the sign-off reads +5.008 ps.
