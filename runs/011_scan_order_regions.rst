011 Handshake netlist, scan order by clock leaf, histogram port region
======================================================================

The whole flow ran from the floorplan on the netlist of the FIFO handshake change (commit
a20dbca, 63,059 cells, +320 against the frozen 62,739), with three flow changes: each SRAM
clock buffer at its macro pin (run 010), the scan chains restitched by clock leaf, and a
region for the dsp_clk registers above the histogram pins. The die stays 277.45 x 110.97 um
(30,789 um2) at 53.11% starting utilization.

Hold buffers by class
---------------------

``scripts/report_hold_buffers.tcl`` follows each hold buffer chain to the endpoint it serves,
sorts the endpoint into a path class and names the scene (mode and corner) with the least
hold slack there. On run 008's layout (rebuilt in run 010):

.. list-table::
   :header-rows: 1

   * - Class, binding scene
     - Run 008
     - Run 010
     - This run
   * - Scan hop (Q to SI), functional FF / shift FF
     - 2,896 / 96
     - 2,960 / 102
     - 589 / 52
   * - Functional D, functional FF
     - 167
     - 503
     - 524
   * - Functional D, shift FF (lane FIFO write side, lane reader, port)
     - 1,002
     - 725
     - 699
   * - Synchronizer first stage, shift FF
     - 390
     - 390
     - 389
   * - SRAM inputs, functional FF
     - 17
     - 15
     - 33
   * - Input ports other than the lanes, shift FF
     - 7
     - 8
     - 12
   * - Lane inputs
     - 0
     - 0
     - 0
   * - Functional D, no endpoint under 100 ps in any scene
     - 582
     - 635
     - 832
   * - Total
     - 5,159
     - 5,338
     - 3,130

A scan hop takes the Q of one register to the SI of the next, a few um of wire. Between two
registers on one clock leaf it meets hold unaided. Between two leaves the 5% derate on the
unshared part of the tree, the 8 ps uncertainty and the 10 ps repair margin outweigh it, even
at 4 ps of skew (median over 400 sampled hops with buffers; none of them lay on one leaf).
Placement stitched the chains by location before the tree stood, in strips 3 um high, so a
chain passed each leaf several times: 12,375 of the 20,850 hops crossed leaves. The tree stage
now restitches each chain by leaf, keeping its registers, its first stop after ``scan_in`` and
its last register, which drives ``scan_out`` and is never a synchronizer's first stage. The
leaves follow in the order in which their first register came. Hops between leaves fell to
1,574 and the scan hop buffers from 2,994 to 641.

The next class, functional D pins timed in shift mode, are paths between domains that share
``scan_clk`` there: lane FIFO storage and pointers into the core, where the lane trees aim
30 ps early so that the lane inputs keep their hold in shift mode unaided. They are left as
they are.

Histogram port
--------------

The 120 dsp_clk registers (histogram port, output FIFO read side, dsp reset synchronizer) now
stand in an exclusive region of 37.5 x 2.7 um right above the ``hist_*`` pins, where the plan
puts them. Placement had left them near the north centre.

.. list-table::
   :header-rows: 1

   * - Flow's final report, one corner a session
     - Run 010
     - This run
   * - ``hist_valid``, ``hist_data`` setup / hold, SS
     - +282.7 / +162.2 ps
     - +373.0 / +140.3 ps
   * - ``hist_valid``, ``hist_data`` setup / hold, FF
     - +519.7 / +88.3 ps
     - +554.7 / +61.5 ps
   * - ``hist_ready`` setup / hold, SS
     - +51.6 / +125.6 ps
     - +99.9 / +129.6 ps
   * - ``hist_ready`` setup / hold, FF
     - +333.8 / +54.4 ps
     - +360.9 / +56.7 ps
   * - dsp_clk insertion, skew at SS (flow's reading)
     - 171.5 to 173.4 ps, 1.9 ps
     - 122.3 to 123.3 ps, 0.9 ps

Failed: lane insertion
----------------------

The lane check failed three lanes::

    check_lanes: FAIL (lane 4 SS insertion 126.6 ps > 120, lane 5 SS insertion 127.4 ps > 120, lane 7 SS insertion 126.9 ps > 120)

At the tree, lane 4's capture registers led their lane's mean arrival by 134.5 ps, and lanes
5 and 7 by 112.5 and 113.6 ps, over the flow's 112 ps. Each of the three therefore moved its
capture and word branches behind the balancing buffer (19.5 ps), which took the insertion
past 120 ps. Lane 4's tree was slow because placement had taken its FIFO's write side to
x 220 to 266 um (10th to 90th percentile), about 100 um east of its fence at x 116 to 128 um;
lane 7's lay 40 um east of its fence. Run 012 fences each lane's FIFO write side.

Other figures: setup WNS SS +22.6 ps, hold FF +10.9 ps (functional) and +10.1 ps (shift),
worst clock-pin slew at TT 36.4 ps, 72,245 cells after routing.
