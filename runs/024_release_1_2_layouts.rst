024 and 025 Release 1.2, first layouts
=======================================

Release 1.2 rebuilds the block from the RTL with the test-mode change (commit 53075dd), on release
1.0's outline, with capture as a third mode and 55 islands of spare cells. The first full layouts
ran the flow of commit a1135a1's parents, 8 threads on cores 0 to 7, about 12 minutes each. Each
stopped at, or showed, one fault of the flow, and the next run carried its fix.

Outline
-------

The floorplan now takes 1.0's rows and sites as fixed values::

    OUTLINE cells 10583.0 um2, scan growth 1520.5 um2, macros 3370.8 um2, wanted core 29196.9 um2 at 53%
    OUTLINE die 277.452 x 110.970 um, aspect 2.5002; core 273.132 x 106.650 um (395 rows, 5058 sites), utilization 53.12%

Run 024: the limit check on the constant nets
---------------------------------------------

The new post-route check (``flow/test_nets.tcl``) lifts the case analysis on ``test_mode`` and
``scan_en`` and holds every pin on their nets to its limits. Its first run, on a layout with only
the ``test_mode`` tree and 72 islands of a 12 x 6 grid, stopped at the slow corner::

    TEST NETS slow: limit broken at u_tracker.g_engine[0].u_engine.u_engine_gate.u_icg/SE ... 320.00  485.06 -165.06 (VIOLATED)
    TEST NETS slow: limit broken at u_hist_port.output_data[5]$_DFFE_PP_/SE ...              320.00  327.60   -7.60 (VIOLATED)
    TEST NETS slow: limit broken at scan_enable_0_3_0/A ...                                  320.00  320.76   -0.76 (VIOLATED)
    TEST NETS slow: 1062 nets, 23408 pins, worst slew 485.1 ps at u_tracker.g_engine[0].u_engine.u_engine_gate.u_icg/SE, 37 of 37 violations in the design on these nets

Three classes. The test enables of the 362 clock gates hang on ``scan_en`` beside its scan-flop
tree, and repair's buffers left the tracker's gates 165 ps over. Leaves of 24 scan-enable pins came
up to 7.6 ps over, and the root's net to the eight chain heads 1.1 ps over. The 72 islands (864 cells, 1.2%) were more than the plan's 1%, so the grid became 11 x 5 (55 islands). None of these shows in
the flow's own slew report, and release 1.0's sign-off passed with its layout's values under the
limit. The next layout got a tree for the clock-gate enables (as for ``test_mode``), leaves of 16
pins and a ``BUFx12f`` root. It stopped again, on 227 pins (worst 570.0 ps at
``scan_enable_5_1_9/A``), because the trees' nets had been left dont_touch, scan-flop tree
included, and repair could no longer buffer the long branch nets for capacitance. From then on only
the new trees are held.

The per-corner reports of the same layout showed a second fault::

    FIGURES final fast: fast_shift hold worst slack -14.13
    FIGURES final fast: fast_capture hold worst slack -12.74
    FIGURES final typical: typical_shift hold worst slack -13.47

Both failing paths started at ports (``scan_in[1]`` into an ``SI`` pin, ``lane_data7[1]`` into a
capture register), whose input delays count from the register nearest the mean ``scan_clk``
arrival. The flow read the constraints before any wire was estimated or extracted, so that register
was chosen from arrivals without wires: a lane FIFO register whose arrival at FF came to 225.7 ps
once extracted, 46 ps before the mean. The stages now read the constraints again after each
estimate and extraction, as sign-off reads its SDC after its parasitics. The same database then
reported +9.47 ps at FF in all three modes.

Run 025: the checks pass, repair takes the tree apart
-----------------------------------------------------

With both fixes the layout reached GDS, and the limit check passed at every corner (worst 196.4 ps
at SS, on a scan-enable pin of lane 6's FIFO). Per-corner figures: setup +18.05 ps (SS, func), hold
+8.82 ps (FF, all three modes), shift and capture hold at SS +17.98 ps.

Its netlist showed that repair had taken the ``test_mode`` tree apart: of the 24 tree buffers six
were left, and inverter pairs of repair's own drove the clock-gate enables. Repair sees no slew on a
constant net and treats its buffers as free to remove. The check still passed, but the bad input of
the check (the tree taken out) found only six buffers to take out and no pin over the limit, so it
proved nothing. The tree buffers and their nets are now held once built (commit df612b0), and the
bad input puts ``test_mode`` back as synthesis left it.

.. list-table::
   :header-rows: 1

   * - Run
     - Trees
     - Limit check (SS)
     - Setup SS
     - Hold FF
   * - 024a
     - ``test_mode`` only, 24 SE pins a leaf, 72 islands
     - 37 pins over, worst 485.1 ps
     - +15.1 ps
     - +10.8 ps
   * - 024b
     - both, every net of both held
     - 227 pins over, worst 570.0 ps
     - +14.9 ps
     - -14.1 ps (reference register), +9.5 ps read again
   * - 025
     - both, nothing held after building
     - pass, worst 196.4 ps
     - +18.1 ps
     - +8.8 ps
   * - 026
     - both, tree held from repair
     - pass, worst 243.1 ps
     - +14.9 ps
     - +8.0 ps

Run 026 is the layout that sign-off judged; see its record.
