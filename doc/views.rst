Hand-off views
==============

The block is handed to chip integration as a hard macro. ``make views`` writes every view from the final database of the layout flow into ``build/views``, and ``make check-views`` times the block in a small parent from its LEF and Liberty and compares the result with the block's own timing. The LEF, the Liberty files, the block constraints and the spare-cell table of release 1.5 are also kept in ``handoff/1.5``, where both sign-off configurations compare them with the ones just built. Release 1.0's LEF and Liberty files stay in ``handoff/lef`` and ``handoff/lib``, and those of releases 1.1 to 1.4 in ``handoff/1.1`` to ``handoff/1.4``. From release 1.3 the block serves two grades, the specification's core clock of 1.0625 GHz and 1.2 GHz: one Liberty set serves both, since the block's timing at its pins does not depend on the core period, and each grade has its own standalone functional SDC, ``saharsa_mpr.func.sdc`` and ``saharsa_mpr.func_1200mhz.sdc``.

``LAYOUT_DIR`` and ``VIEWS_DIR`` select another final database and folder, as in ``make views LAYOUT_DIR=build/other/layout VIEWS_DIR=build/other/views``, with the same rules (``FINAL_DEF`` may be given instead of ``LAYOUT_DIR``). The target never starts a layout stage. It takes the final DEF as it stands and stops if that file is missing.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Contents
   * - layout
     - ``gds/saharsa_mpr.gds``
     - the final GDS, standard cells merged from the kit, SRAMs as empty cells
   * - abstract
     - ``lef/saharsa_mpr.lef``
     - outline, signal pins as placed, supply pins, obstructions
   * - netlist
     - ``verilog/saharsa_mpr.v``
     - final netlist without supply connections
   * - netlist with supplies
     - ``verilog/saharsa_mpr_power.v``
     - the same with ``VDD`` and ``VSS`` on every cell, fillers and taps included
   * - timing, functional mode
     - ``lib/saharsa_mpr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one Liberty cell ``saharsa_mpr`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - timing, shift mode
     - ``lib/saharsa_mpr_shift_slow.lib``, ``_shift_fast.lib``
     - the same cell at SS and FF, timed on ``scan_clk``
   * - timing, capture mode
     - ``lib/saharsa_mpr_capture_slow.lib``, ``_capture_fast.lib``
     - the same cell at SS and FF, timed on ``scan_clk`` with ``scan_en`` at 0
   * - parasitics
     - ``spef/saharsa_mpr_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted wires of the routed block, for flat timing with the netlist
   * - block constraints
     - ``sdc/saharsa_mpr.func.sdc``, ``.func_1200mhz.sdc`` (the 1.2 GHz grade), ``.shift.sdc``, ``.capture.sdc``
     - the block's own constraints of each mode with the reference pins written out, for flat timing with the netlist and SPEF
   * - parent constraints
     - ``sdc/saharsa_mpr.parent_func.sdc``, ``.parent_shift.sdc``, ``.parent_capture.sdc``
     - the constraints that a parent applies to the block's instance in each mode
   * - spare cells
     - ``spare_cells.csv``
     - every spare instance with its cell, island, place and, for the flop, its clock

Layout
------

The GDS is the one that the final stage merges from the routed DEF with the kit's standard-cell layouts. The kit gives the ``fakeregfile_128x64`` SRAM a LEF (8.36 x 33.6 um, 212 pins on M4, obstructions on M1 to M4), a typical-corner Liberty and a Verilog model, but no layout. The GDS therefore holds a cell of that name without any shape, not even pins or an outline, and its 12 instances place that empty cell. DRC and LVS of the block see the SRAMs as black boxes. The chip's GDS merge must supply a real macro of the same footprint and pins, and the block must then be checked and timed again.

Abstract
--------

The LEF is the router's abstract of the final database, 277.452 x 110.97 um. Every signal pin keeps the shape and layer that it has in the layout:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - 210: the eight lanes (``lane_clkL``, ``lane_validL``, ``lane_dataL``) in the TDC array's order, then ``hist_valid``, ``hist_ready`` and ``hist_data``
   * - north
     - M5
     - 2: ``core_clk``, ``core_rst_n``
   * - east
     - M4
     - 2: ``dsp_clk``, ``dsp_rst_n``
   * - west
     - M4
     - 27: ``lane_rst_n0`` to ``lane_rst_n7``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

``VDD`` and ``VSS`` are pins of 13 straps each on M9, 1.6 um wide, which run across the core height. M1 to M7 are obstructed over the whole block. The router's abstract also obstructs M8 and M9 whole, which would cover the supply pins, so ``flow/abstract.tcl`` replaces those two with the block's ten M8 straps as obstructions and no obstruction on M9. The parent can then reach the supply pins and route over the block on M8 and M9 between the straps.

Timing views
------------

Each Liberty view is written in a session of its own, with one corner loaded, from the extracted final database. With several corners loaded, a view takes clock-to-output delays from the wrong corner. The shift and capture sessions of a corner read the SPEF that the functional session extracted. The constraints are the mode's own (``constraints/func.sdc``, ``shift.sdc`` or ``capture.sdc``) with two changes:

- the input driving cells are left out, because the model writer would count the driver of the clock port into every arc. The parent's own cells drive the pins;
- the raw resets' 600 ps bound from the pin is removed. The model writer keeps no bound that ignores clock latency and writes the reset as an input timed against its own clock, so the block's side of the view check is timed the same way.

The functional views hold these arcs:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``lane_dataL``
     - setup and hold against both edges of ``lane_clkL``
   * - ``lane_validL``
     - setup and hold against the rising edge of ``lane_clkL``
   * - ``hist_ready``
     - setup and hold against ``dsp_clk``
   * - ``hist_valid``, ``hist_data``
     - clock to output from ``dsp_clk``, early and late
   * - ``core_rst_n``, ``dsp_rst_n``, ``lane_rst_nL``
     - setup against the reset's own clock. There is no hold arc, because the block's constraints give a raw reset no hold relation
   * - ``core_clk``, ``dsp_clk``, ``lane_clkL``
     - insertion to the registers and SRAMs (``min_clock_tree_path``, ``max_clock_tree_path``, inverted too for the lanes' falling-edge capture), minimum period and pulse width
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - none, since functional mode holds them constant

Shift-mode timing is given as a second Liberty cell at SS and FF rather than as figures in these notes. It has setup and hold arcs of ``scan_in`` against ``scan_clk`` (on both edges, where a chain starts on a falling-edge register), clock to output of ``scan_out``, setup arcs of the resets and the other tester inputs, and the insertion of ``scan_clk``.

Capture-mode timing is a third cell at SS and FF. Every domain runs on ``scan_clk`` with the scan muxes on their functional inputs, so the cell has setup and hold arcs of every lane's data against both edges of ``scan_clk`` and of ``lane_validL`` and ``hist_ready`` against its rising edge, setup arcs of the resets, clock to output of ``hist_valid``, ``hist_data`` and ``scan_out``, and the insertion of ``scan_clk``. ``scan_in`` has no arc, since capture holds it at 0.

Two conventions of the model must be known to the parent's timer:

- Delays (clock to output and insertion) are written without derates, so the parent's 5% early and late derates apply to them as to its own cells. Setup and hold values already hold the block's derates, the SRAM's 10% among them, and are not derated again. The parent must therefore not exempt the block's instance from its derates. A clock-to-output path through an SRAM, if one existed, would get 5% in the parent against 10% in the block, but no output path of the block passes an SRAM.
- Each clock-to-output arc comes twice. The group with an ``sdf_cond`` holds the early times and the other the late ones, so a timer that takes the least and the greatest arc reads both correctly.

The views are deterministic: two builds from run 008's DEF gave the same Liberty and LEF files byte for byte, and so did a build of every view from run 017's DEF into another folder, against ``build/views``. With the capture views added, the functional and shift views of run 017's DEF still equal the committed 1.0 files byte for byte. The SPEF is not, since the extraction runs on several threads and the last digit of some capacitances and the numbering of some coupling nodes change between runs. The kit has one set of extraction rules, so the three SPEF files hold the same wires.

Block constraints
-----------------

The mode's constraints (``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``) load the sign-off command's SDC procedures by an absolute path (``/opt/signoff/sdc.tcl``) and take each port budget's clock from ``at_mean_arrival``. After the clock tree that call returns ``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the rising-edge register whose arrival lies nearest the mean over all loaded corners. A parent's timer has neither the file nor the procedure, so the hand-off SDC cannot be a copy.

``scripts/write_view_sdc.tcl`` writes it instead, in one router session for each mode. The session reads the final DEF with the views' SPEF at the slow, typical and fast corners together, reads the mode's constraints as sign-off does once the tree is built, and writes them out again with these changes:

- the line that loads the procedures is left out;
- each ``at_mean_arrival`` call is left out, and its words, ``-clock CLOCK -reference_pin [get_pins {PIN}]``, are written into every port delay that used them;
- a header names the script, the source constraints and the DEF with its sha256.

Every other line is kept as it stands, the input driving cells included. The script stops on any line that still calls a procedure or sources a file. One reference pin serves all three corners. The pins are chosen again whenever the final DEF changes, so each layout gives its own, and the table below is that of release 1.0.

On run 017's final layout (DEF sha256 9fe0f577d176f4da) the script chose these pins. The offset is the pin's arrival minus the mean arrival of its clock, each taken midway between early and late, as the procedure takes them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
     - Offset at SS, TT, FF (ps)
   * - functional
     - ``dsp_clk``
     - ``u_hist_port.output_data\[61\]$_DFFE_PP_/CLK``
     - 0.021, -0.003, -0.024
   * - functional
     - ``core_clk``
     - ``u_crossbar.g_bank\[6\].g_arrival\[4\].entry_1\[2\]$_DFF_P_/CLK``
     - -0.059, 0.063, -0.083
   * - shift
     - ``scan_clk``
     - ``u_crossbar.g_bank\[0\].g_arrival\[3\].entry_0\[12\]$_DFF_P_/CLK``
     - 1.362, 0.565, 0.599

We also ran the script with one corner loaded at a time. Sign-off times one corner a session and so picks in that way. In functional mode every corner alone picked another register for both clocks, each within 0.001 ps of that corner's mean, because thousands of registers lie close to the mean. In shift mode SS and TT alone picked the same pin as all three corners, and FF alone picked ``g_lane\[7\].u_lane.u_fifo.g_row\[10\].entry\[4\]$_DFF_P_/CLK`` at -0.258 ps. Against the corner's own choice, the single pin therefore moves a budget by at most 0.083 ps in functional mode and by 0.857 ps in shift mode at FF, where the tester's budgets are 4 ns. The shift offset at SS is 1.362 ps whichever way the corners are loaded, since no register on ``scan_clk`` lies nearer the mean there.

``make check-view-sdc`` shows that each file stands alone. A fresh router session reads the hand-off netlist, the kit's SS Liberty and the SDC. No sign-off procedure is defined in it, and every ``source`` is refused while the SDC is read, so the check does not depend on whether the sign-off command is installed. The check fails on any error and on any object query without ``-quiet`` that matches nothing. On run 017's views both files passed, with 160 object queries in functional mode and 22 in shift mode, all matched. From release 1.2 on the check reads the capture file as well. ``make check-views`` runs this check first.

``make check-view-sdc-bad`` runs the same check on five copies, and passes only if each fails with its own finding:

.. list-table::
   :header-rows: 1

   * - Copy
     - Finding
   * - ``constraints/func.sdc`` unchanged
     - the constraints source ``/opt/signoff/sdc.tcl`` (line 38)
   * - ``constraints/capture.sdc`` unchanged
     - the constraints source ``/opt/signoff/sdc.tcl`` (line 29)
   * - ``constraints/func.sdc`` with the procedures' path pointed at a missing file
     - the constraints source ``.../missing/sdc.tcl`` (line 38)
   * - ``constraints/func.sdc`` without that line
     - invalid command name ``at_mean_arrival`` (line 53)
   * - the hand-off ``saharsa_mpr.func.sdc`` with every reference pin renamed
     - ``get_pins {missing_u_hist_port.output_data\[61\]$_DFFE_PP_/CLK}`` matches nothing

Parent constraints
------------------

``saharsa_mpr.parent_func.sdc``, ``saharsa_mpr.parent_shift.sdc`` and ``saharsa_mpr.parent_capture.sdc`` are constraint fragments for a parent that instantiates the block with its LEF and Liberty. The parent sets ``saharsa_mpr_instance`` to the instance's path and sources the fragment of the mode after its own clocks. The fragment applies the mode's case analysis to the instance's pins, as the block's own constraints do at its ports: ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0 in functional mode, ``test_mode`` and ``scan_en`` at 1 with the functional clocks at 0 in shift mode, and ``test_mode`` at 1 with ``scan_en``, ``scan_in`` and the functional clocks at 0 in capture mode.

The rest stays with the parent, because it depends on where the block's pins are driven from:

- each clock pin must get its clock from the parent's tree with the period of the specification, propagated, and the tree must allow for the insertion that the views give;
- the lane data and valid must arrive within the windows that the specification gives at the block's pins against the forwarded clocks, and the Liberty arcs state what the capture registers need inside them;
- the histogram port's budgets against ``dsp_clk`` belong to the path to the depth processor, which the parent times through the Liberty arcs;
- the raw resets are asynchronous. The block resynchronizes both edges, so the parent may leave them untimed against the block's clocks.

View check
----------

``make check-views`` runs two timer sessions for each mode and corner (functional at SS, TT and FF in each grade, shift and capture at SS and FF). The 1.2 GHz grade's functional cases read the same Liberty, the grade's hand-off SDC on the block's side and ``flow/parent/parent_func_1200mhz.sdc``, ``parent_func.sdc`` with the core clock at 833 ps, on the parent's. The parent session reads the technology LEF, the block's LEF and one Liberty view, links ``flow/parent/saharsa_parent.v`` (the block wired straight to the parent's ports) and reads ``flow/parent/parent_func.sdc``, ``parent_shift.sdc`` or ``parent_capture.sdc``. These carry the block's clocks, uncertainties, derates, loads and port budgets to the parent's ports and source the fragment above. The block session reads the routed DEF, the view's SPEF of the corner and the mode's hand-off SDC, with the two changes that the views' constraints have (no input driving cells, no reset bound), so it needs no sign-off procedure either. Both then report, at the block's pins:

- the required times of lane 0 (16 data bits on both edges and valid), ``hist_ready`` and every raw reset, or of ``scan_in`` and the resets in shift mode, for each launch edge and data transition, early (hold) and late (setup). Capture mode takes the pins of functional mode, against ``scan_clk``;
- the arrival times of ``hist_valid`` and the 64 ``hist_data`` bits, or of ``scan_out`` in shift mode, or of all three in capture mode, early and late.

Required times at an input and arrival times at an output do not depend on the port budgets, which in the block count from the mean register arrival. The clock insertion of each clock pin is compared as well, the Liberty's clock tree arcs at zero input slew with the parent's derates against the block's own latency report. ``scripts/check_views.py`` also reads every Liberty view strictly and checks that each lane input of all eight lanes, the histogram port, the resets and the scan ports have the arcs of the view's mode, and checks the LEF against the layout's pins, supply pins and obstructions. The check fails on any figure outside the tolerance, a figure or arc present on one side only, a line it can't parse, a missing file or a view older than the layout.

The tolerance is 2 ps on every figure. At the block's own boundary conditions (inputs switching at zero slew, 4 fF on outputs) the views reproduce the block's timing up to rounding and the interpolation along the load axis of the output tables. A fault in a view moves a figure by far more: a missing arc by a clock phase, a derate lost or counted twice by 20 ps or more on a 400 ps arc, a view of the wrong corner by over 50 ps. A relative tolerance would be meaningless, because required and arrival times include the clock edge.

Results on run 017's final layout (DEF sha256 9fe0f577d176f4da), with 1,648 figures compared and the worst difference 0.878 ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Figures
     - Worst difference (ps)
   * - ``lane_data0``
     - required, both edges
     - 384
     - 0.005
   * - ``lane_valid0``
     - required
     - 12
     - 0.005
   * - ``hist_ready``
     - required
     - 12
     - 0.005
   * - ``hist_valid``
     - arrival
     - 12
     - 0.500 (TT)
   * - ``hist_data``
     - arrival
     - 768
     - 0.343 (SS)
   * - raw resets
     - required
     - 60
     - 0.005
   * - functional clock pins
     - insertion
     - 216
     - 0.009
   * - ``scan_in``
     - required
     - 64
     - 0.029 (FF)
   * - ``scan_out``
     - arrival
     - 64
     - 0.878 (SS)
   * - resets in shift mode
     - required
     - 40
     - 0.006
   * - ``scan_clk``
     - insertion
     - 16
     - 0.008

Some figures of the same check, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Block
     - Parent
   * - SS
     - ``lane_data0[0]`` late required, launched on the rising edge, rising data (captured on the falling edge)
     - 1,168.569
     - 1,168.570
   * - SS
     - ``lane_data0[0]`` late required, launched on the falling edge, rising data (captured on the rising edge)
     - 2,350.943
     - 2,350.940
   * - FF
     - ``lane_data0[0]`` early required, launched on the rising edge, rising data
     - 54.609
     - 54.610
   * - SS
     - ``hist_ready`` late required, rising data
     - 790.516
     - 790.520
   * - SS
     - ``hist_valid`` late arrival, rising
     - 443.179
     - 443.504
   * - FF
     - ``hist_valid`` early arrival, falling
     - 158.853
     - 158.815
   * - SS
     - ``core_rst_n`` late required, rising data
     - 1,104.629
     - 1,104.630

The check took 78 s on two cores, and ``build/views/check/figures.tsv`` lists every figure. ``make check-views-bad`` removes the setup arc of ``lane_data0[3]`` against the falling edge of ``lane_clk0`` from a copy of the SS view and runs the check on it at SS, and passes only if the check fails with that arc missing from the Liberty and the parent's required time of that bit off. On run 017's views it did:

.. code-block:: text

   FAIL: arc missing in the func slow Liberty: lane_data0[3] setup_falling against lane_clk0
   FAIL: func slow: required late lane_data0[3] lane_clk0 rise fall differs by 1182.702 ps (block 1174.858, parent 2357.560)
   FAIL: func slow: required late lane_data0[3] lane_clk0 rise rise differs by 1182.524 ps (block 1166.786, parent 2349.310)
   check_views: FAIL (3 findings, 488 figures compared, tolerance 2 ps)

Once the block side read the hand-off SDC, we ran ``make check-views CHECK_CPUS=12-13 CHECK_THREADS=2`` again on the same DEF (sha256 9fe0f577d176f4da) and views. It passed with 1,648 figures within 2 ps, worst 0.878 ps, in 36 s, and ``figures.tsv`` and each session's figure file equal the earlier ones byte for byte. Nothing else was expected, because the reference pins do not enter required and arrival times. ``make check-views-bad`` failed with the same three findings.

From release 1.2 on ``make check-views-bad`` has a second case. It removes the same arc, against the falling edge of ``scan_clk``, from a copy of the capture SS view, and each case must fail with the arc missing and the parent's required time off. With capture the check compares 2,432 figures. On a first 1.2 layout every figure was within 2 ps (worst 0.908 ps), the standalone check read the capture SDC with 23 object queries, all matched, and the capture case of the bad input failed as it must:

.. code-block:: text

   FAIL: arc missing in the capture slow Liberty: lane_data0[3] setup_falling against scan_clk
   FAIL: capture slow: required late lane_data0[3] scan_clk rise fall differs by 4986.547 ps (block 5222.963, parent 10209.510)
   FAIL: capture slow: required late lane_data0[3] scan_clk rise rise differs by 4986.541 ps (block 5215.099, parent 10201.640)
   check_views: FAIL (3 findings, 392 figures compared, tolerance 2 ps)

What the check leaves out:

- the hand-off SDC is read by the block session and by the standalone check, both in the router, and by no other timer;
- the GDS, the netlists, the parent fragments and the spare table are only required to exist. The SPEF is used only as the block session reads it;
- the LEF is compared with the DEF, not with the GDS, and no parent has been placed or routed with it;
- only the required and arrival times at the block's own boundary conditions are compared. Slew and load away from them rest on the model's tables, which the check does not sample;
- every figure on a path through an SRAM, in the block and in the views, rests on the SRAM's typical-only view and is an estimate.

Spare-cell table
----------------

``scripts/spare_table.tcl`` writes ``spare_cells.csv`` from the final DEF (``make spare-table``, and ``make views``). Its first line names the generator, and the second gives the number of islands, cells and flops, their area in um2 and the number of used spares. It lists every instance whose name begins with ``spare_``, tie cells included, one row each:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - instance name
   * - ``cell``
     - library cell
   * - ``island``
     - column and row of the island on the grid (``c03_r1``)
   * - ``x_um``, ``y_um``
     - placement origin in um, as in the DEF
   * - ``orientation``
     - DEF orientation
   * - ``clock``
     - for the flop, the clock port whose tree reaches its ``CLK`` pin in functional mode. Empty for the other cells.
   * - ``drives``
     - for a spare that an ECO uses, the net on its output. A tie cell counts as used, and names its net, while that net still feeds a used spare or a cell of the design. Empty for an unused spare.

The clock is found by tracing the flop's ``CLK`` net back to an input port, through every driver input on which the timer sees a clock under the functional constraints. The trace thus passes buffers, inverters, clock gates and each clock mux on its functional side. The script stops unless exactly one port reaches each spare flop. The plan (Spare cells) gives the islands and their contents.

Hand-off copy
-------------

``make handoff`` copies the LEF, the seven Liberty views, the four block constraint files and the spare table from ``build/views`` into ``handoff/1.5``, and stops if one of them is missing. Sign-off compares each committed file with the one just built. The block constraint files name the final DEF by its sha256, so a committed copy matches only the layout that it came from. The copies of releases 1.0 to 1.4 are left as they are.
