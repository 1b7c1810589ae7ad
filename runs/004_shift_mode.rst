004 Shift mode in the flow
==========================

Run 003 repaired the functional mode alone. With the shift constraints loaded on its tree,
hold at the fast corner missed at 2,933 ends, by up to 424 ps (TNS -155 ns). Hold repair
with shift mode loaded stopped after 10,185 buffers, when the rows had no room left::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS    |     TNS     | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -424.062 | -155176.334 | g_bank\[0\].u_bank.flush_data\[12\]$_DFF_P_/SI
        final |      10 |   10185 |            0 |    +5.2% | -320.225 |  -69535.069 | g_lane\[7\].u_lane.u_capture.low_half\[6\]$_DFF_P_/D

Three causes showed in the paths:

- The scan clock reached the ten clock muxes through the buffers that placement had left on
  one long net. The core mux got it 250 ps later than lane 0's, and the registers' mean
  arrival per tree ranged from 172 to 337 ps. The chains are stitched by place and hop
  between trees, and a hop from an early tree to a late one misses hold.
- The flow read the shift constraints before it defined their scene. The tester's port
  delays then found no register arrival to count from (``at_mean_arrival``) and were
  counted from the clock edge, 300 ps ahead of the registers.
- Lane capture registers sit about 30 ps ahead of their lane tree, so the tester's inputs
  missed hold there, and repair put buffers on the lane inputs. The data pin-to-D spread
  rose from 1.4 ps to 57 ps, over the 40 ps limit.

The fixes are in ``flow/cts.tcl`` (``SCAN CLOCK``) and ``flow/common.tcl`` (``read_modes``):

- Each mux gets a buffer chain of its own from the scan clock pin, with a buffer every
  40 um. Delay stages are then added to the chains of shallow trees until the mean arrival
  of every tree's registers at the fast corner meets the deepest one's. Lane trees aim
  30 ps early, so the capture registers meet the tester's input hold unaided.
- The shift scene is defined before its constraints are read.
- The nets from the lane pins to the capture registers are ``dont_touch``.

.. list-table::
   :header-rows: 1

   * - Fast corner, shift mode, after the tree
     - Before
     - After
   * - Spread of the trees' mean arrivals
     - 172 to 337 ps
     - 300 to 337 ps (lanes aimed at 307)
   * - Hold WNS before repair
     - -424 ps
     - -94.5 ps
   * - Hold WNS after repair
     - -320 ps
     - +9.4 ps
   * - Hold buffers
     - 10,185, rows full
     - 5,589
   * - Data pin to D spread, worst lane
     - 57 ps
     - 1.4 ps

The whole flow then ran from the placed database to the GDS in 9.5 minutes on 8 threads.
On the extracted final layout, setup slack at the slow corner was +19.9 ps and hold slack
+9.7 ps at the fast corner in both modes. Global routing had no overflow, and the router
left the same 4 markers as in run 002.

The 2,524 ends still missing before repair are chain hops between registers whose clocks
differ by more than a flop's clock-to-output delay, inside one tree as much as between
trees. Ordering each chain by clock tree would leave few such hops. Sign-off's own timing
of shift mode was not run.
