001 Lane capture branches
=========================

The clock tree stage was run on the placed database with the tree builder's own
balancing for every clock. Each lane's capture registers then hung at whatever depth the
builder gave them, between 40 and 280 ps from the lane clock pin, and their spread was far
over the 20 ps limit. We moved them off the lane tree onto branches of their own at the
lane's clock mux, one per edge.

The first try put all of the capture module's registers (the capture registers and the
word register behind them) on one buffer and the falling-edge registers on one inverter.
The report read at the slow corner, midway between early and late arrival::

    LANE 4 capture clock 95.8 to 144.1 ps, spread 48.2 ps
    LANE 5 capture clock 79.6 to 157.6 ps, spread 78.0 ps

Two causes showed in the paths. The buffer drove 50 registers, the word register among
them, some of them 10 um away, and ``valid_rise`` stood outside the fence because the
reset gate ahead of it hid it from the floorplan's search. The mux also rises far more
slowly than it falls (53 ps against 25 ps into 12 fF), so the rising-edge branch lagged the
falling-edge one.

The fix, in ``flow/cts.tcl`` and ``flow/settings.tcl``:

- The capture registers are those that sample a lane pin directly or through one gate.
  Those outside the fence join it before the tree is built.
- The word register gets a branch of its own beside the capture branches, so its hold
  against them is kept.
- The falling-edge branch has one more stage (a buffer ahead of the inverter).
- The lane tree's root buffer is swapped for a smaller one, which lightens the mux.

.. list-table::
   :header-rows: 1

   * - Slow corner, after the tree
     - Before
     - After
   * - Capture latency, worst lane
     - 157.6 ps
     - 116.1 ps
   * - Capture spread, worst lane
     - 78.0 ps
     - 17.3 ps
   * - Data pin to D spread, worst lane
     - 1.5 ps
     - 1.4 ps

Lane 4 is the tightest against both limits, with 4 ps left on the latency and 3 ps on the
spread before routing. The figures come from our own report (``report_lane_clocks``), not
from sign-off, which does not measure them.
