Danang-CEP integration notes
============================

These notes tell you how to place ``cep_top`` in a chip and how to read its views.
The function of the ports is specified in the Danang-CEP interface, and the floorplan, clocks and budgets in the Danang-CEP specification.
They describe release 1.4, whose ``ID`` reads 0x4345_5005.
Every figure in the body comes from run r23, the record sign-off of the release 1.4 layout (commit 8ae32ae) with its spare cells and revision ties, and the release run r24 built the same layout from a clean clone (its routed DEF equal byte for byte).
The sections Release 1.2, Release 1.3 and Release 1.4 tell you what changed from one release to the next, with the figures of the runs that signed off each, and the section Release 1.5 gives both grades of release 1.5 with their interface mends.

Views
-----

``make views`` writes the views of the routed layout into ``build/flow/views/``, and ``make ir-maps`` writes the IR drop of both rails into ``build/flow/views/ir/``.
Each timing model comes from a router session that loads its corner alone, and each target stops when a session ends with an error or a file is missing or empty.
To write the views of another layout, give ``VIEW_LAYOUT`` its database path without suffix, ``VIEW_SRAM_LIB`` the SRAM view that it was made with, ``VIEW_DIR`` the folder to write and ``VIEW_NAME`` the name that the IR maps carry.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cep_top.gds``
     - Layout with the kit's cells merged in, the flow's own GDS
   * - ``cep_top.lef``
     - Abstract with the layout's 519 pins and a blockage over the whole die on M1 to M9
   * - ``cep_top_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``cep_top_typical.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``cep_top_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``cep_top_slow_func.sdc``, ``cep_top_typical_func.sdc``, ``cep_top_fast_func.sdc``
     - The functional constraints without the input drivers, as each timing model was written from them
   * - ``cep_top_slow.arrivals``, ``cep_top_typical.arrivals``, ``cep_top_fast.arrivals``
     - Mean arrival of ``clk`` and ``cfg_clk`` at the registers, measured in the session of each timing model
   * - ``cep_top_slow.unannotated.tsv``, ``cep_top_typical.unannotated.tsv``, ``cep_top_fast.unannotated.tsv``
     - Every driver that the timing model's session found without parasitics, with its cell, net, loads and wire
   * - ``cep_top.v``
     - Routed netlist without taps, fillers and decaps
   * - ``cep_top.pg.v``
     - Routed netlist of every cell, with supply pins, for LVS and power-aware simulation
   * - ``cep_top.spef``
     - Extracted parasitics of every routed net, with couplings
   * - ``cep_top.func.sdc``, ``cep_top.shift.sdc``
     - Constraints of the two modes as read on the layout
   * - ``cep_top_pins.csv``
     - Pin order, a copy of which stands in ``doc/cep_top_pins.csv``
   * - ``cep_top.chip.sdc``
     - Constraints of the block's ports at a chip top
   * - ``ports/ports.tsv``
     - Setup slack at SS and hold slack at FF of every port bit under those constraints
   * - ``ir/cep_top.ir.tsv``
     - Worst and mean drop of each rail, with the power that made it
   * - ``ir/cep_top.VDD.voltage.csv``, ``ir/cep_top.VSS.voltage.csv``
     - Voltage at the supply pin of every instance
   * - ``ir/ir_VDD.png``, ``ir/ir_VSS.png``
     - Maps of the drop

The timing models describe mode ``func``.
The SDC files were written by the router after it read the committed constraints on the layout.
The committed files measure the port budgets from the clock tree's mean arrival, and the written ones name the register that stands for that arrival in each ``set_input_delay`` and ``set_output_delay`` (``-reference_pin``), so you can read them without the script that the committed files source.
The netlist copies and the SPEF name the layout's own instances, and the SPEF holds the one model of the kit's extraction rules, which serves every corner.
Both netlists hold the 795 spare cells of the clusters (``spare_cNN_*``), the nine spare flops of the units on the free-running clock with their ties (``spare_f_<unit>_*``) and the eight revision partners (``u_cfg.u_revision<i>.u_partner``), which are described under Metal-only fixes.

A driver whose net has neither a load nor a wire gets no parasitics, and each timing model's session lists such drivers in its ``unannotated.tsv``.
The session stops when any listed driver has a load or a wire.
Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Mode
     - Notes
   * - ``clk``
     - ``clk``
     - 943 ps
     - func
     - Core clock through the clock mux
   * - ``clk``
     - ``cfg_clk``
     - 1886 ps
     - func
     - Made inside from edges 1, 2 and 5 of ``clk`` by the configuration clock gate, enabled by the registered ``cfg_phase``
   * - ``test_clk``
     - ``test_clk``
     - 10 ns
     - shift
     - Scan shift clock, selected at the clock root while ``test_mode`` is 1

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.
The next table gives the arrival of ``clk`` inside the block on r23.
The arrivals at the flops and SRAMs come from ``make clock-report``, which times the tree with the constraints' ``BUFx2_ASAP7_75t_L`` driver at the ``clk`` pin and the 5% late derate.
The flop figures include the 62 spare flops, whose clock pins are on the tree.
The timing models carry the tree as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, for a sharp rising edge at the pin.

.. list-table:: Arrival of ``clk`` after the pin on r23
   :header-rows: 1

   * - Corner
     - Mean at the flops (ps)
     - Spread at the flops (ps)
     - Mean at the SRAMs (ps)
   * - SS
     - 399.9
     - 55.9
     - 394.6
   * - FF
     - 227.4
     - 30.0
     - 215.2

Both resets are synchronous and active low, and each is registered at its pin.
``rst_n`` acts on ``clk`` and must last at least four core cycles.
``s_axil_aresetn`` acts on ``cfg_clk``, shares the AXI4-Lite budget and must last at least two configuration cycles.
Drive ``cfg_phase`` high in each core cycle that begins on a rising edge of your 530 MHz configuration clock, as the Danang-CEP interface states under Configuration clock.

Port budgets
------------

The constraints give each port the following time outside the block in mode ``func``.
Each delay counts from the mean arrival of its clock at the block's registers, so the outside time begins where the inside tree ends.
Outputs see a load of 10 fF and inputs a ``BUFx2_ASAP7_75t_L`` driver.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, late (ps)
     - Outside, early (ps)
   * - ``s_axis_evt_tdata``, ``s_axis_evt_tvalid``
     - in
     - ``clk``
     - 380
     - 0
   * - ``s_axis_evt_tready``
     - out
     - ``clk``
     - 380
     - 0
   * - ``m_axis_match_tdata``, ``m_axis_match_tvalid``
     - out
     - ``clk``
     - 420
     - 0
   * - ``m_axis_match_tready``
     - in
     - ``clk``
     - 420
     - 0
   * - ``s_axil_*`` inputs, ``s_axil_aresetn`` included
     - in
     - ``cfg_clk``
     - 900
     - 0
   * - ``s_axil_*`` outputs
     - out
     - ``cfg_clk``
     - 900
     - 0
   * - ``rst_n``, ``cfg_phase``
     - in
     - ``clk``
     - 300
     - 0
   * - ``scan_in``
     - in
     - ``clk``
     - 470
     - 0
   * - ``scan_out``
     - out
     - ``clk``
     - 470
     - 0

In mode ``shift`` every port has 2 ns outside on ``test_clk``, late, and 0 early.

r23's outputs hold no table of the times at the pins that the timing models allow (the latest and earliest time at which each input may change, and the times between which each output changes), so these notes give none.
You can read those times from the models' setup, hold and clock-to-output arcs, or work from the port check's slacks.

Using the timing models
-----------------------

Read the model of each corner in its own scene, with the block's clock uncertainty and the 5% early and late derates of the project's constraints set at your level.
The model holds no uncertainty, and its output arcs hold no derate, while its setup and hold checks already hold the block's derates and the SRAM's wider one.
Read so, the models give the block's own timing with its corner loaded alone.
r23's outputs hold no comparison of the models with the router's timing of the whole netlist, so how closely the models follow it is unchecked.

Give the block's inputs your own drivers, since the models were written without the constraints' driving cells.
How far a ``BUFx2_ASAP7_75t_L`` on every input moves the slack from what the bare model gives was not measured on r23.

A Liberty cell can't hold a clock that is made inside it, so the models relate the AXI4-Lite ports to ``clk``.
Their hold checks are right, but their setup checks allow one core cycle where the block's registers take two.
The next section gives the constraints that restore the second cycle.

Port timing at the chip top
---------------------------

``make views`` also writes ``cep_top.chip.sdc``, the constraints of the block's ports for a top that reads the timing models.
``flow/view_chip.tcl`` fills the template ``constraints/cep_top_chip.sdc.in`` with the mean arrival of ``clk`` and ``cfg_clk`` at the block's registers after a sharp edge at the ``clk`` pin, which the sessions of the slow and the fast timing model measure on the layout and write into their ``arrivals`` files.
The port check then reads the slow and the fast model into a top that holds the block alone, with its ports brought out, applies these constraints and reports every port.
``make views`` stops when a port misses, and ``make check-ports`` repeats the check on the views as they stand.

The constraints define ``clk`` at 943 ps and propagate it, because the models add their clock tree arcs only to a propagated clock.
Without that, the models leave the block's insertion delay out, so the inputs read too little setup slack and the outputs too much setup slack at SS and too little hold slack at FF, each by about the tree's delay in the models.
r23's outputs hold no port check with an ideal clock, so these errors were not measured.
Your 530 MHz clock appears as the virtual clock ``cfg_clk`` of 1886 ps, whose rising edges fall on every second rising edge of ``clk``.
Uncertainty, loads, drivers and derates are those of the project's constraints, with no driver on the clock port.

Each budget counts from the mean arrival of its clock at the block's registers, as in the block's own constraints.
An input's delay at the pin is therefore its budget plus that arrival, and an output's is its budget less the arrival.
The late delays take the slow corner's arrival and the early delays the fast corner's, so the constraints serve setup at the slow corner and hold at the fast one.

The ``arrivals`` files of the slow and the fast model hold these arrivals for each layout.
They count from a sharp edge at the pin, with no input driver, so they differ from the clock report's above.

Configuration port relation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's AXI4-Lite registers run on ``cfg_clk``, which the registered ``cfg_phase`` opens only for the core edges on which your 530 MHz clock rises.
A path from your 530 MHz registers to an AXI4-Lite input therefore has two core cycles for setup, and so has a path from an AXI4-Lite output back to them.
Hold stays at the launching edge in both directions.
The constraints state this relation with four exceptions on the pins of the instance that ``::cep_instance`` names (``u_cep`` unless you set it).

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - ``set_multicycle_path -setup -end 2``
     - From ``cfg_clk`` through the AXI4-Lite input pins
     - The input registers capture on every second edge of ``clk``
   * - ``set_multicycle_path -hold -end 1``
     - The same
     - Hold is checked at the edge that launches the data
   * - ``set_multicycle_path -setup -start 2``
     - Through the AXI4-Lite output pins to ``cfg_clk``
     - The outputs change only on the edges on which the 530 MHz clock rises
   * - ``set_multicycle_path -hold -start 1``
     - The same
     - Hold is checked at the edge that launches the data

The relation holds only while ``cfg_phase`` is in phase with your 530 MHz clock.
The block's testbench checks it from the outside.
In every core cycle that begins between two rising edges of its 530 MHz reference, no AXI4-Lite handshake output, ``bresp``, ``rdata`` or ``rresp`` may change ("AXI4-Lite handshake outputs changed after a core edge without a reference edge").
A testbench that drives ``cfg_phase`` a core cycle off its reference fails there, which the release fault ``bench_phase_off`` shows.
The block's testbench drives ``cfg_phase`` itself, so your chip's testbench must assert the phase at the block's instance.
At every rising edge of ``clk``, ``cfg_phase`` must be 1 exactly when the core cycle that ends there began on a rising edge of your 530 MHz clock.

To use the constraints at a chip, read the models as described above, set ``::cep_instance`` to your instance of the block before you read the file, and take its clock, uncertainty and exception parts into your own constraints with ``cfg_clk`` renamed to your 530 MHz clock.
The budget part describes a top whose ports are the block's own, like the check's, so at a chip your own paths take its place.

Port check results
~~~~~~~~~~~~~~~~~~

``make signoff`` runs the port check through ``make views`` and prints the worst slack of each interface, with the bit that sets it.
Every bit's slack is in ``ports/ports.tsv``.
The check passes only when all 27 ports meet their budgets at the slow corner for setup and the fast one for hold.
``clk``, ``test_clk``, ``test_mode``, ``scan_en``, ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and ``s_axil_wstrb`` have no arcs and are listed as held.
Every other port bit must have a timed path at both corners, and the constraints must read without a warning, or the check fails.
The check's slacks are the router's, and no second timer was run on the r23 views.

Without the four exceptions, every timed AXI4-Lite port loses one core cycle of setup, and the check must fail.
The release fault ``ports_no_relation`` makes that run, and in the release run r24 the check failed on it with ``ports: FAIL``, as it must.

The block's own constraints count an input's late delay from the late arrival of a reference register, which holds the 5% derate, where these count from the mean.
The router therefore reads less setup slack on the inputs under the block's own constraints than the check does, and r23's outputs hold no figure for the difference.
The check covers setup at SS and hold at FF alone, and the typical model is not read.

Pin order
---------

``doc/cep_top_pins.csv`` lists the 517 signal pins with their name, direction, side, layer and the centre of the pin shape in um.
It was generated from the routed DEF by ``python3 scripts/pin_order.py --def build/flow/5_2_final.def --out doc/cep_top_pins.csv``, and CSV has no comment line to say so in the file.
Every pin of the committed copy has the layer and centre that r23's routed DEF gives it, so the pin order is that of release 1.0.
The rows run clockwise round the die, west to east along the north edge and south to north along the west edge, and the east and south edges hold no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Pitch
     - Span
   * - North
     - 388, ``m_axis_match_*`` then ``s_axis_evt_*``, west to east
     - M5 and M7, alternating
     - about 0.55 um
     - x from 2.988 to 213.840 um
   * - West
     - 129, scan, test, clock, reset and AXI4-Lite pins
     - M4 and M6, alternating
     - about 0.5 um
     - y from 92.172 to 153.084 um

The die is 216.864 x 156.060 um with its origin at the lower left corner.
The supply pins ``VDD`` and ``VSS`` are the M9 straps described below, and the CSV leaves them out.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - Rails along the cell rows
     - 0.018
     - 0.270
     -
   * - M5
     - Vertical straps
     - 0.12
     - 5.4
     - 0.30
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - Vertical straps
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - Horizontal straps
     - 1.6
     - 10.0
     - 1.0
   * - M9
     - Vertical straps, the block's supply pins
     - 1.6
     - 10.0
     - 1.0
   * - M5 over the SRAMs
     - Straps joining the SRAMs' M4 supply pins
     - 0.12
     - 1.92
     - 0.48

Each net has one M9 strap every 10 um from y = 2.151 to about 153.9 um. The 21 ``VDD`` straps are centred at x = 8.16 + 10 k um for k from 0 to 20, and the 22 ``VSS`` straps at x = 3.16 + 10 k um for k from 0 to 21.
The grid is fed from bumps of 16 um on M9, 50 um apart for each rail, with the ``VSS`` bumps offset by half a pitch in both directions.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - ``VDD``
     - 12
     - 20.932, 70.932, 120.932, 170.932
     - 15.530, 65.530, 115.530
   * - ``VSS``
     - 12
     - 45.932, 95.932, 145.932, 195.932
     - 40.530, 90.530, 140.530

The IR analysis feeds each rail at three points along each of its M9 straps under a bump, 72 points a rail, which the sign-off configuration lists as the power sources.
Place your bumps or your own straps over these footprints, or repeat the analysis with your feed points.

IR drop
-------

``make ir-maps`` solves the static drop of each rail at the slow corner, with the 0.63 V supply of the corner's Liberty, the M8 and M9 resistances that the flow gives those layers, and the extracted parasitics.
The activity is that of the bench's full-load run over its steady window (990.9 to 4006.6 ns), simulated on the routed netlist, and the SRAMs draw the specification's access energy.
The sign-off command solves the same rails over the same window from its own simulation of the full-load run.
The next table gives the sign-off's figures for r23, each worst point with its instance and the centre of its supply pin.

.. list-table:: Static drop at the slow corner on r23
   :header-rows: 1

   * - Rail
     - Analysis
     - Worst drop
     - Share of 0.63 V
     - Worst point, instance at x, y (um)
   * - ``VDD``
     - Sign-off r23
     - 7.32 mV
     - 1.162%
     - ``clkbuf_0__015920_`` at 137.106, 78.57
   * - ``VSS``
     - Sign-off r23
     - 6.0 mV
     - 0.952%
     - ``clkbuf_2_0__f__015860_`` at 57.618, 84.78

The maps' worst points are the lowest ``VDD`` and the highest ``VSS`` voltage in ``ir/cep_top.VDD.voltage.csv`` and ``ir/cep_top.VSS.voltage.csv``.
The specification's limit is 2.4% at full-load power.
Sign-off r23 rests on 25.28 mW, 14.77 mW of it in the SRAMs.
The SRAM figures rest on the specification's access energy, so they are estimates, and so is every power and IR figure here.

.. image:: images/ir_VDD.png
   :alt: Static drop on VDD of the r14 layout

.. image:: images/ir_VSS.png
   :alt: Static drop on VSS of the r14 layout

The pictures above are the maps of release 1.1 (run r14), and the maps of the current views stand in ``ir/ir_VDD.png`` and ``ir/ir_VSS.png``.
The grey boxes are the SRAMs and the white squares the feed points.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Mode func
     - Mode shift
   * - ``test_mode``
     - Selects ``test_clk`` at the clock root
     - 0
     - 1
   * - ``scan_en``
     - Shift enable, opens every clock gate
     - 0
     - 1
   * - ``test_clk``
     - Shift clock, 100 MHz
     - 0
     - running
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains
     - Timed on ``clk``
     - Timed on ``test_clk``

The kit's scan flop has only an inverted output, so a chain inverts its data when it holds an odd number of flops.
The chains hold 15,084 flops, and the 62 spare flops stand outside them.

.. list-table:: Scan chains of r23
   :header-rows: 1

   * - Chains
     - Flops
     - Data at ``scan_out``
   * - 0, 2, 4, 6
     - 1,885
     - Inverted
   * - 1, 3, 5, 7
     - 1,886
     - As shifted in

Metal-only fixes
----------------

A fault found after the base layers are made can be mended in metal alone, with the spare cells and the revision ties that the layout carries.
Their plan is given in the sections Spare cells and Revision of the Danang-CEP specification.
Every spare input is on its cluster's tie net ``spare_cNN_low``, so a fix moves the inputs that it uses off that net, and every spare output is open.

The low byte of register ``ID`` (offset 0x000) is the revision.
Each bit flips when the net of its tie cell ``u_cfg.u_revision<i>.tie.u_tie`` moves to the partner ``u_cfg.u_revision<i>.u_partner`` beside it.
Release 1.1 reads 0x4345_5002, release 1.2, which flips revision bit 0 in metal, reads 0x4345_5003, release 1.3 reads 0x4345_5004 and release 1.4 reads 0x4345_5005 from their own ties.
The revisions count up from 0x01 and stay below 0x80, so a trial change flips bit 7, which no release reaches, and reads a value that no release takes (0x4345_5085 on 1.4).

Edit list
~~~~~~~~~

An edit list is a text file in ``flow/metal/`` with one edit a line, applied in order.
Names are those of the routed database, ``#`` starts a comment, and ``flow/metal/revision_bit7.edits``, the trial's list, is an example.
The edit list of release 1.2 stands with the rest of that change in ``eco/stalled.edits`` of its release commit ad99f8a.

.. list-table::
   :header-rows: 1

   * - Edit
     - Effect
   * - ``net NAME``
     - Creates an empty net, such as one for a spare output
   * - ``connect INSTANCE/PIN NET``
     - Moves a pin onto a net, off the one that it had
   * - ``tie FROM TO``
     - Moves the net of tie cell ``FROM`` to the unwired tie cell ``TO`` of the other kind
   * - ``break INSTANCE/PIN``
     - Takes a pin off its net. An input left open must be connected again in the same list.

No other edit exists, so a change that would add, move, resize or remove a cell, fill included, cannot be written.
The stage stops with an error at an unknown edit or name, a supply net, a net left with two drivers or with loads and no driver, and an open input.

Running the stage
~~~~~~~~~~~~~~~~~

Run ``make metal-eco METAL_EDITS=flow/metal/NAME.edits``.
The stage starts from ``build/flow/5_2_final`` and writes into ``build/metal/NAME/``, and you can give another start as ``METAL_START=PATH/5_2_final``, with its ``.odb``, ``.def``, ``.v`` and SRAM view beside it.
It edits the routed database, takes the wires off the touched nets and writes the edited layout as DEF.
A second session reads that DEF, turns every other signal net into special wiring with its own shapes and routes the touched nets alone.
The router cannot move special wiring, so no neighbour or clock trunk is redrawn.
The new wiring of the touched nets is then spliced into the edited DEF, and the database and netlist are written from it.

The stage stops unless the result matches its start in every cell and place, every pin, the supply wiring and the wiring of every untouched net.
It then times the start and the result from their DEF, on their extracted wires, in each mode at each corner, one session each and two sessions at a time.
The stage fails on any negative slack, because a metal change can add no hold cell and the post-route ECO leaves hold only 5 ps at the fast corner.

.. list-table:: Files in ``build/metal/NAME/``
   :header-rows: 1

   * - File
     - Contents
   * - ``5_2_final.odb``, ``.def``, ``.v``
     - The changed layout and its netlist
   * - ``cep_top.gds``
     - GDS merged from the changed DEF
   * - ``compare.rpt``
     - Cells, pins and nets against the start, and the pins of each touched net before and after
   * - ``timing.rpt``
     - Worst setup and hold slack of each mode at each corner, and through each touched net, before and after
   * - ``metal_eco.rpt``
     - The edits and both reports above

Checks
~~~~~~

``make metal-signoff`` runs the sign-off on ``signoff/cep_top_metal.toml``, which holds the released configuration and adds the ``frozen`` check.
That check compares the changed layout with its start and keeps the base layers, the pins, the pin order and the outline.
The target runs the ``frozen``, timing, ``routing``, ``drc``, ``lvs``, ``placement``, ``grid``, ``macros`` and ``structure`` checks into ``build/metal/signoff/``.
Give the start as ``METAL_START`` to this target too, so that the ``frozen`` check compares against it.

``make metal-sim METAL_EDITS=flow/metal/NAME.edits METAL_SIM_ID=HEX`` reads ``ID`` from the changed netlist in a gate-level simulation and passes only when it reads ``HEX``.
``make check-spares CHECK_LAYOUT=build/metal/NAME/5_2_final`` checks the spares and the revision pairs of the changed layout, where each bit must be driven by exactly one cell of its pair, and prints the revision that the wired cells give.
``make metal-trial`` runs the whole trial on ``revision_bit7.edits``.
It runs the stage, the sign-off, the spare check, the read of the model's ``ID`` with bit 7 flipped (0x4345_5085 on 1.4), and a read of the unchanged netlist, which must fail against that value.

Trial of run r15
~~~~~~~~~~~~~~~~

Run r15 tried the stage on the layout of release 1.1 (run r14), with the edit list of revision bit 0 that the bit-7 list has since replaced.
It moved net ``_043319_`` of revision bit 0 from its TIELO cell to its TIEHI partner.
The comparison found all 141,837 cells unchanged, one net routed again and 57,902 nets unchanged, and the slack did not change at either corner.

.. list-table:: Worst slack in ps of run r15, before and after the change
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - 79.5
     - 79.5
     - 15.8
     - 15.8
   * - ``shift`` slow
     - 7,519.1
     - 7,519.1
     - 15.8
     - 15.8
   * - ``func`` fast
     - 259.6
     - 259.6
     - 5.2
     - 5.2
   * - ``shift`` fast
     - 7,730.9
     - 7,730.9
     - 5.2
     - 5.2

The sign-off passed all 16 checks that it ran, among them ``frozen`` with no change in the base layers, the pins, the pin order or the outline, and ``slack``, ``routing``, ``drc`` and ``lvs``, with +77.7 ps of setup and +4.4 ps of hold as in the released layout.
The changed netlist read 0x4345_5003 in the gate-level simulation, and the unchanged one read 0x4345_5002 and failed against it.

Release 1.2
-----------

Release 1.2 is a metal-only change of release 1.1: the base layers, the pins, the pin order and the outline are those of run r14, and only wires and vias differ.
The figures of this section come from run r17, whose views stand in ``build/eco/views/``.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Release 1.2
   * - ``ID`` (0x000)
     - 0x4345_5002
     - 0x4345_5003
   * - ``STATUS`` (0x008) bit 1
     - Reads 0
     - STALLED: the event source offered a beat that the block refused while matching was enabled

Every other register, port and timing of the interface is unchanged.
STALLED stays set until a core reset or a write of ``CTRL.COUNTER_CLEAR`` clears it, and a configuration reset keeps it.
The interface document gives the cycles that set it, in section Input stall flag.
Read ``ID.REVISION`` before you rely on the bit, since releases 1.0 and 1.1 read it as 0 whatever the port did.

Views of 1.2
~~~~~~~~~~~~

``make eco-views`` and ``make eco-ir-maps`` write the same files as for 1.1 into ``build/eco/views/``, from the changed database ``build/metal/stalled/5_2_final``.
The LEF abstract holds the same lines as 1.1's, with the two supply pins in another order, and the pin order is the same.

The port check of the 1.2 views passes all 27 ports.
The two ports whose nets the change loads lose setup at SS and gain hold at FF, and every other port reads as in 1.1:

.. list-table:: Port check, 1.1 (run r14) and 1.2 (run r17)
   :header-rows: 1

   * - Port
     - Setup at SS, 1.1
     - Setup at SS, 1.2
     - Hold at FF, 1.1
     - Hold at FF, 1.2
   * - ``s_axis_evt_tvalid``
     - 145.4 ps
     - 130.1 ps
     - 38.2 ps
     - 43.1 ps
   * - ``s_axis_evt_tready``
     - 266.4 ps
     - 234.1 ps
     - 73.5 ps
     - 84.6 ps

Chain 4 takes the flag's flop as its 1,477th flop, so it holds 1,886 flops and passes its data through as shifted in, where 1.1's inverted it.
Test patterns written for 1.1 therefore do not fit 1.2, and the patterns must come from the 1.2 netlist.

Making the change
~~~~~~~~~~~~~~~~~

In the 1.2 release commit ad99f8a the change is kept in ``eco/``: patches to the RTL, model and testbench, the change's design file, its edit list and its list of used spares.
There the targets run in this order, and ``make signoff`` runs them all after release 1.1.
Release 1.3 folds the change into the sources, and these targets left the tree with ``eco/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-sources``
     - Copies the RTL, model, testbench and case generator to ``build/eco/sources`` and applies the patches
   * - ``make eco-synth``
     - Synthesizes the patched copy into the change's reference netlist, ``build/eco/flow/synth/cep_top.v``
   * - ``make eco-metal``
     - Runs the metal-only stage with ``eco/stalled.edits`` on ``build/flow/5_2_final``, into ``build/metal/stalled/``
   * - ``make eco-equiv``
     - Proves the patched RTL equal to the reference netlist and that netlist equal to the changed layout, and lists what the change alters in ``build/eco/equiv/change.rpt``
   * - ``make eco-netlist-bench``
     - Runs the patched bench's ``registers`` run on the changed netlist, where it must pass, and on 1.1's, where it must fail
   * - ``make eco-signoff``
     - The sign-off command on ``signoff/cep_top_1_2.toml`` and every own check on the changed layout

Release 1.3
-----------

Release 1.3 is a new layout of all layers on the outline, floorplan, pins and pin order of 1.1, with the input-stall flag of 1.2 in its RTL.
The figures of this section come from run r20 (commit 7e88cf6), whose views ``make views`` and ``make ir-maps`` write into ``build/flow/views/``, as for 1.1.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``ID`` (0x000)
     - 0x4345_5003
     - 0x4345_5004
   * - ``STATUS`` (0x008) bit 1
     - STALLED
     - STALLED, with the same cycles

Every other register, port and timing of the interface is that of 1.2, and a driver written for 1.2 runs unchanged.
Read ``ID.REVISION`` to tell the releases apart: 0x03 and 0x04 both have STALLED, and 0x01 and 0x02 read its bit as 0.

Views of 1.3
~~~~~~~~~~~~

The views are a new layout, so the netlists, SPEF, SDC files and timing models replace those of 1.1 and 1.2 whole, while the LEF abstract keeps the 519 pins in their places.
The GDS is 89.3 MB and each timing model about 1.38 MB.
The port check passes all 27 ports, with at least 152.6 ps of setup at SS (``m_axis_match_tready``) and 21.5 ps of hold at FF (``s_axil_araddr``).
The static drop maps read 1.05% on VDD and 0.82% on VSS, where the sign-off reads 0.85% and 0.87%.
The timing-model sessions list 898 drivers without parasitics, none with a load or a wire.

Scan patterns written for 1.1 or 1.2 do not fit 1.3, since the chains are stitched anew (1,885 or 1,886 flops each, inverting), so the patterns must come from the 1.3 netlist.

Release 1.4
-----------

Release 1.4 is a new layout of all layers on the outline, floorplan, pins and pin order of 1.1, with the function of 1.3 at every port.
It lowers power with clock gates on the row groups of the bucket state and on the queue entries, a clock tree of RVT buffers whose leaves aim at 70 ps at SS, and leakage recovery in the post-route ECO, whose hold repair now runs on OpenROAD's timer.
Each unit on the free-running clock has a spare flop of its own beside its free-running registers.
The body of these notes describes its views, from run r23.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.3
     - Release 1.4
   * - ``ID`` (0x000)
     - 0x4345_5004
     - 0x4345_5005
   * - ``STATUS`` (0x008) bit 1
     - STALLED
     - STALLED, with the same cycles

Every other register, port and timing of the interface is that of 1.3, and a driver written for 1.3 runs unchanged.
``ID.REVISION`` is the only way that software can tell the two releases apart.

What the chip sees
~~~~~~~~~~~~~~~~~~

The ports, their budgets and the pin order are those of 1.3, and the layout's 517 signal pins stand where 1.3's stood.
The netlists, SPEF, SDC files and timing models are new and replace those of 1.3 whole.
The next table gives the figures that moved.

.. list-table:: Figures of 1.3 (run r20) and 1.4 (run r23)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Mean arrival and spread of ``clk`` at the flops, SS
     - 344.4 and 46.6 ps
     - 399.9 and 55.9 ps
   * - Worst static drop in sign-off, ``VDD`` and ``VSS``
     - 0.85% and 0.87%
     - 1.16% and 0.95%
   * - Total power at SS, full load, in sign-off
     - 27.96 mW
     - 25.28 mW
   * - GDS
     - 89.3 MB
     - 90.6 MB

The tree now passes the new gates and is built of RVT buffers, and the clock reaches the flops later; its slower leaf edges read 44.9 ps at TT in sign-off, against the limit of 60 ps.

The views of r23 (``make views`` and ``make ir-maps`` in that run):

- The port check passes all 27 ports, with at least 73.0 ps of setup at SS (``m_axis_match_tready``) and 25.6 ps of hold at FF (``s_axis_evt_tdata[40]``).
- The timing models are 1.38 MB (slow), 1.40 MB (typical) and 1.39 MB (fast), each from a session with its corner alone. Their sessions measure the mean arrival of ``clk`` at the registers after a sharp edge at 354.5 ps at SS, 258.2 ps at TT and 203.7 ps at FF, and of ``cfg_clk`` at 361.3, 258.3 and 199.6 ps, and each lists 895 drivers without parasitics, every one without load or wire.
- The own IR maps read a worst drop of 7.375 mV (1.171%) on ``VDD`` and 5.847 mV (0.928%) on ``VSS``, at 25.46 mW, against the sign-off's 1.162% and 0.952% on its own mesh.
- The worst-path report reads the event port's worst hold at FF in ``func`` at +7.4 ps (``s_axis_evt_tdata[182]``), where the ECO stage and the sign-off read +7.372 ps.

Scan patterns written for an earlier release do not fit 1.4, since the chains are stitched anew, so the patterns must come from the 1.4 netlist.

Release 1.5: the 1.2 GHz grade and the interface mends
-----------------------------------------------------

Release 1.5 has two grades, each a layout of its own from the same RTL: the 1.06 GHz engine ``cep_top`` and the grade ``cep_top_1200`` for a card whose stream switch runs ``clk`` at 1.2 GHz (833 ps).
Both take the same engine slot: the outline is 216.864 x 156.060 um, and the 517 signal pins stand on the same sides, layers and places, which ``make pins-unchanged`` compares name by name with ``doc/cep_top_pins.csv`` for each grade and which each LEF abstract shows pin by pin.
Build the views with ``make views ir-maps`` or ``make GRADE=1200 views ir-maps``; they lie in ``build/flow/views/`` and ``build/flow_1200/views/``.

What software sees
~~~~~~~~~~~~~~~~~~

``ID`` (0x000) reads 0x4345_5007 on the 1.06 GHz engine and 0x4345_5006 on the grade, where release 1.4 reads 0x4345_5005.
Both grades differ from release 1.4 at the ports in four cases, which the interface states: a beat accepted in the cycle that begins at the configuration edge raising BVALID of a CTRL write is judged with the old CTRL.ENABLE; a rising ENABLE with events in the engine lets them complete before the bucket clear, with both ports closed from the write until the clear ends; the AXI4-Lite readies are low from the first cycle of every clear; and ``s_axis_evt_tready`` falls in the cycle after the configuration edge that samples ``s_axil_aresetn`` low, so a beat offered then sets STATUS.STALLED.
Note that after a write that raises ENABLE with a stalled match output, the configuration port stays closed until your match sink takes the waiting matches.

What the chip sees
~~~~~~~~~~~~~~~~~~

Drive ``clk`` at 943 or 833 ps and the configuration clock at 1886 ps (530 MHz) or 1666 ps (600 MHz), rising with every second rising edge of ``clk``, and drive ``cfg_phase`` high in each core cycle that begins on a rising edge of the configuration clock.
The budgets outside the grade keep the share of the cycle that they have at 1.06 GHz: 336 ps for the event port, 372 ps for the match port, 796 ps for AXI4-Lite on the configuration clock, 266 ps for ``rst_n`` and ``cfg_phase``, and 416 ps for the scan ports in mode ``func``.
The chip-level constraints (``cep_top.chip.sdc``) give these at the grade's periods.
``s_axil_aresetn`` now also reaches the event ready register on ``clk``, which uses it only at configuration edges. Its path has two core cycles, and the chip-level constraints' relation of the AXI4-Lite pins covers it, so time it against the configuration clock as the rest of the port.

.. list-table:: Views of release 1.5 (runs r29 and r28)
   :header-rows: 1

   * - Figure
     - 1.06 GHz, release 1.4 (r23)
     - 1.06 GHz (r29)
     - 1.2 GHz (r28)
   * - Mean arrival of ``clk`` at the registers after the pin, SS, TT, FF
     - 354.5, 258.2 and 203.7 ps
     - 359.6, 265.6 and 212.4 ps
     - 360.6, 266.8 and 213.5 ps
   * - Mean arrival of ``cfg_clk``, SS, TT, FF
     - 361.3, 258.3 and 199.6 ps
     - 362.9, 267.5 and 214.2 ps
     - 369.4, 270.9 and 214.9 ps
   * - Port check, least setup at SS and hold at FF
     - 73.0 ps (``m_axis_match_tready``) and 25.6 ps
     - 62.5 ps (``m_axis_match_tready``) and 29.3 ps (``s_axis_evt_tdata[45]``)
     - 42.0 ps (``m_axis_match_tready``) and 27.2 ps (``m_axis_match_tready``)
   * - Own IR maps, worst drop of ``VDD`` and ``VSS``
     - 1.171% and 0.928%
     - 0.84% and 1.12%, at 25.49 mW with 14.76 mW in the SRAMs
     - 0.95% and 0.93%, at 29.55 mW with 16.74 mW in the SRAMs
   * - Worst static drop in sign-off
     - 1.16% and 0.95%
     - 0.82% and 1.00%
     - 0.90% and 0.90%
   * - GDS
     - 90.6 MB
     - 90.4 MB
     - 92.4 MB

Each bank read or written in every cycle draws 2.26 mW at 1.2 GHz and 2.0 mW at 1.06 GHz, 1.886 pJ an access, and the IR figures take that.
Each timing model comes from a session with its corner alone, and carries the SRAM's corner derates (specification, section SRAM timing derates).
Scan patterns of one grade do not fit the other, whose chains are stitched in its own layout.

What the views leave out
------------------------

* The timing models cover mode ``func`` alone. ``test_mode``, ``scan_en`` and ``test_clk`` are held there and have no arcs, and neither have the ignored inputs ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and ``s_axil_wstrb``.
* The SRAM has only a typical timing view. In release 1.5 every path through it takes derates from the kit's flop corner ratios (1.70 and 0.62 on its delays, 1.92 and 1.10 on its checks), and in release 1.4 a 10% derate. Its power rests on the specification's access energy. The timing figures of paths through a bank, and the power and IR figures, are therefore estimates.
* The models hold no noise, crosstalk or power data, and no view carries electromigration limits, since the kit's LEF has none. The IR figures are static, with no decap or package model.
* The abstract blocks every layer from M1 to M9 over the whole die, so you can route nothing over the block. The kit has no antenna rules, and the abstract carries no antenna data.
* The SDC files and the netlists name this layout's instances and reference registers, so they change with every layout.
