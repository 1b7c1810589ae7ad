000 First synthesis and the lane FIFO depth
===========================================

The first synthesis of the whole RTL at the slow corner (LVT and RVT, registers kept under
their own names) was run at three lane FIFO depths from commit cfbc880's scripts on the RTL of
commit 9ee03f6. The counts include the 12 SRAMs and exclude nothing else.

.. list-table::
   :header-rows: 1

   * - ``LANE_FIFO_DEPTH``
     - Cells
     - Flops
     - LVT
     - SLVT
   * - 4
     - 62,739
     - 20,858
     - 9.5%
     - 0
   * - 8 (plan)
     - 65,437
     - 22,442
     - 9.4%
     - 0
   * - 16
     - 70,306
     - 25,450
     - 9.2%
     - 0

Each step of two entries adds about 700 cells, so no depth in the accepted range reaches the
plan's 50,000 cells. Depth 4 comes nearest and is the built depth. The other 12,700 cells over
the plan sit mainly in the tracker (about 13,800 cells, 1,920 of its flops holding the 64
filtered positions), the matchers (about 15,300, each with its 408-flop copy of its 24
windows) and the crossbar (about 6,200, with its arrival buffers). The cell limit of the
specification (100,000) is a ceiling against gross error, and the outline at 53% starting
utilization bounds the area.

An earlier trial, before the window table and output FIFO rows were clock-gated, gave 62,832
cells at depth 8, with its worst synthesis path from the tracker's spot counter to a count
macro's write mask through a 128-load net (-326 ps with ideal clocks). In the synthesis of
commit 9ee03f6 the worst path runs from ``u_tracker.post_spot`` to an engine's ``x_centre``
(-207 ps with ideal clocks). At the built depth of 4 (commit 2da3d9c) the same path reads -209.6 ps, the figure in the table of runs. Timing repair in the layout flow closes both (runs 003 to 005).

Not run: synthesis with SLVT, which timing has not needed.
