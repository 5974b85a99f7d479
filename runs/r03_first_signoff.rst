r03: first whole sign-off
=========================

The whole sign-off command ran on the r02 layout (RTL of commit 3671539, before the power fix of r04) in 57 minutes, with a peak of about 29 GB.
It ended with SIGNOFF FAIL: 26 checks passed and three failed.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 49 ports meet logic with no buffer or pad between: rst_n, s_axil_araddr[10], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cep_top: run once with --record, and commit it
   figures: setup_slack_ns=0.045922 hold_slack_ns=0.001377 power_mw=24.347 core_area_um2=32129 synth_cells=50372

The unread inputs are address bits 1 and 0 and WSTRB, which the interface document ignores, so they are now listed under ``[[allow]]`` with that reason.
That listing has not been through a whole run yet.
The port buffers are still missing for 49 inputs, because the flow buffers only part of the ports, and the item stands in ``signoff/pending``.
The record needs a whole run with ``--record`` on the frozen layout, which has not been made.

The mutant check of this run read the RTL while the r04 changes were being made, so its survivors name lines of that work.
The power and IR figures rest on the run-time SRAM view with the specification's energy, so they are estimates.
Hold slack here (1.4 ps) is the sign-off's worst over all modes and corners, against 7.4 ps in the flow's own report.
