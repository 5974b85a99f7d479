r15: trial metal-only change of release 1.1
============================================

``make metal-trial`` ran at commit 0feba83 on the layout of run r14 (``build/flow/5_2_final``), with the edit list ``flow/metal/revision_bit0.edits``, which flips bit 0 of the revision in ``ID``.
It applied the edit, routed the one touched net with every other net held, signed the change off against its start, and read ``ID`` from the changed netlist in a gate-level simulation.
The stage took about 2 minutes and the sign-off 14 minutes on 8 threads.

The stage
---------

.. code-block:: text

   metal eco: _043319_ from u_cfg.u_revision0.tie.u_tie (low) to u_cfg.u_revision0.u_partner (high)
   metal route: 57902 nets held with 1313748 shapes, 1 nets to route
   splice: 1 nets routed again, 0 vias added
   cells: 141837 in the start, 141837 in the result
   pins: 519 entries, 0 differ
   specialnets: 2 entries, 0 differ
   nets: 57903 in the start, 57903 in the result, 1 routed again, 57902 unchanged
   compare: PASS, 0 faults, 1 nets touched, cells unchanged

The scratch route left no router violation.
The slack of each mode did not change at either corner, each timed in a session of its own on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func_slow
     - 79.5
     - 79.5
     - 15.8
     - 15.8
   * - shift_slow
     - 7,519.1
     - 7,519.1
     - 15.8
     - 15.8
   * - func_fast
     - 259.6
     - 259.6
     - 5.2
     - 5.2
   * - shift_fast
     - 7,730.9
     - 7,730.9
     - 5.2
     - 5.2

The touched net is a tie net, which no timing path crosses.

Sign-off
--------

``signoff run signoff/cep_top_metal.toml`` ran the frozen, timing, routing, DRC, LVS, placement, grid, macro and structure checks with its own ``--out`` (``build/metal/signoff``), with the released layout as the frozen check's start:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   figures: die_area_um2=33844 core_area_um2=32251 cell_area_um2=10383 wire_length_um=4.9075e+05 period_ns=0.943
            setup_slack_ns=0.077659 hold_slack_ns=0.004441 timed_endpoints=64644 exceptions=6 excepted_endpoints=0
   SIGNOFF PARTIAL cep_top_metal (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants, gatesim, ...

The ``frozen`` check's items read no change in ``base_layers``, ``pins``, ``pin_order`` and ``outline``, and its figures give one net routed again, no cell resized or moved, and one cell added and one removed.
The stage's own comparison finds every cell unchanged in master and place.
The added and removed cell are presumably the two tie cells of bit 0, of which the net moved from one to the other, but the check's reasons were not read, so this is not confirmed.
Setup and hold equal those of the released layout in r14.
The verdict is PARTIAL because the run left out the checks that a metal change does not bear on, as ``--only`` does.

Revision read
-------------

.. code-block:: text

   metal sim: build/metal/revision_bit0/5_2_final.v against 43455003
   ID reads 43455003 with response 00, expected 43455003
   REVISION PASS
   metal sim: build/flow/5_2_final.v against 43455003
   ID reads 43455002 with response 00, expected 43455003
   ERROR at cycle 270: ID reads 43455002, expected 43455003
   REVISION FAIL
   metal trial: the unchanged netlist fails against 43455003, as it must
   metal trial: PASS

The spare check was not part of the trial at commit 0feba83, and it would have failed on the changed layout, since it took the tie cell of each pair as the wired one.
Commit 71efde6 lets it read either cell of a pair and adds it to ``make metal-trial``, and run by hand on this run's result it passed:

.. code-block:: text

   bit 0: wired u_cfg.u_revision0.u_partner TIEHIx1_ASAP7_75t_R (1, moved to the partner), open u_cfg.u_revision0.tie.u_tie TIELOx1_ASAP7_75t_R, 0.162 um apart, gap 0.000 um, 2 loads
   revision field reads 0x03 from the wired ties
   spares: PASS

Checks seen to fail
-------------------

On an earlier start layout (the first layout with spares, before the ECO margin was raised), the stage's comparison failed on a result whose untouched net ``_043320_`` had one coordinate moved by 36 database units (``FAULT net _043320_ was not touched, but its wiring differs``) and on a filler moved by one site (``FAULT cell FILLER_0_1034 changed``).
The stage stopped on an edit list with an unknown edit (``'swap' is no metal-only edit``), on a connection that gave net ``_043319_`` two drivers, and on a break that left input ``_077155_/A2`` open.
An edit list that wired a spare inverter's output to a spare NAND2's input routed and compared clean, with two nets touched.
Those runs were made by hand and are not part of ``make metal-trial``.
