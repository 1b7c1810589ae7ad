012 Lane FIFO regions
=====================

Run 011 failed the lane insertion limit on three lanes, whose FIFO write sides placement had
taken up to 100 um from their pins. The plan puts each lane's capture and FIFO write side
directly at its pins, so the floorplan now gives each lane an exclusive region right above
its capture fence for the rest of its lane-clock registers (789 a lane: the word register,
the FIFO storage, write pointer and lane-side synchronizers). Each region is 24.5 um wide,
the lane pitch less a 2.16 um channel, and 19.7 um high at 60% fill. The whole flow ran from
the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - Capture lead over the lane's mean arrival, at the tree
     - 97.4 to 134.5 ps, three lanes rebalanced
     - 87.1 to 97.7 ps, none rebalanced
   * - Lane clock insertion, lane check at SS, worst
     - 127.4 ps (lane 5), failed
     - 118.5 ps (lane 5)
   * - Lane data spread, lane check at SS, worst
     - 37.6 ps (lane 7)
     - 40.6 ps (lane 5), failed
   * - Setup WNS, func SS / TT / FF
     - +22.6 / +182.3 / +230.2 ps
     - +26.2 / +201.5 / +260.3 ps
   * - Hold WNS, func SS / TT / FF
     - +33.7 / +19.8 / +10.9 ps
     - +27.7 / +18.4 / +10.6 ps
   * - Hold WNS, shift SS / TT / FF
     - +24.1 / +19.8 / +10.1 ps
     - +10.0 / +15.4 / +10.6 ps
   * - Clock-pin slew at TT, worst
     - 36.4 ps
     - 37.3 ps
   * - dsp_clk insertion and skew, clock check at SS / FF
     - not run
     - 125.7 to 127.8 ps, 2.1 ps / 78.1 to 80.6 ps, 2.6 ps
   * - Output FIFO Gray pointers, SS: read / write, worst and spread
     - not run
     - 326.0 ps, 31.6 ps / 209.1 ps, 13.0 ps
   * - Hold buffers
     - 3,130
     - 3,027
   * - Cells after routing
     - 72,245
     - 72,523

For the run 008 layout (run 010) the clock check gave dsp_clk 188.8 to 191.4 ps with 2.7 ps
of skew at SS, and the output FIFO's read and write pointers 261.8 ps (spread 19.9 ps) and
207.2 ps (4.8 ps). The read pointer now runs from the port region to its synchronizer beside
the storage, further than before, well inside the 600 ps and 150 ps limits.

Failed: lane 5 data spread
--------------------------

::

    check_lanes: FAIL (lane 5 SS data spread 40.6 ps > 40)

Every lane's data spread is set by one pin, ``lane_validL``. Its register has a synchronous
reset, so an ``AND2x2_ASAP7_75t_R`` stands between the port buffer and D, and the flow keeps
the lane input nets out of repair. On lane 5 at SS::

    lane_valid5 (in)                                 1.58  2003.58 ^
    port_buffer_lane_valid5/Y (BUFx2_ASAP7_75t_R)   27.35  2030.93 ^
    _089675_/Y (AND2x2_ASAP7_75t_R)                 39.67  2070.60 ^   3.36 fF
    g_lane[5].u_lane.u_capture.valid_rise$_DFF_P_/D  1.47  2072.07 ^

against 28 ps for a data pin, whose port buffer drives D directly. This is what run 008's
lane 7 figure of 36.7 ps was too. The tree stage now gives that gate its SLVT flavour and
places it at its register before legalization (run 013).

Shift-mode hold at the slow corner is now +10.0 ps, on lane 7's ``low_half[2]`` from its pin,
where the lane inputs keep no repair. The flow's own stages time both corners in one session,
where this path reads +29.3 ps, so only the one-corner report shows it.
