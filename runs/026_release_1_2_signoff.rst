026 Release 1.2 layout and sign-off
====================================

The layout of commit df612b0 (the flow with the constant-net trees held from repair), 8 threads on
cores 0 to 7, reached GDS in about 13 minutes. Its final DEF has sha256 ``74d8c815`` and its
netlist ``fa64b098``. ``signoff run signoff/saharsa_mpr.toml --record`` judged it in 38 minutes::

    PASS  crossings    11 of 11 items passed, 705 s
    PASS  electrical   19 of 19 items passed, 951 s
    PASS  slack        54 of 54 items passed, 974 s
    PASS  faults       2 of 2 items passed, 75 s
    SIGNOFF PASS saharsa_mpr: 30 passed; not applicable: frozen, antenna, levels, record

The crossings check searched capture too, and the raw resets' entry (modes ``func`` and
``capture``) covered them there. The faults run without ``--release`` were the lane capture moved
out of its fence and the new one, every ``test_mode`` load but the clock-mux selects moved onto
``scan_en``: the capture simulation said ``capture_sim: FAIL`` on it.

Worst paths
-----------

Sign-off's worst path in each mode and corner (ps; SRAM paths are estimates):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +20.5, lane 0 FIFO entry to ``drop_backlog[4]``
     - +27.1, ``u_flush.fetch_select[5]`` to ``send_select[5]``
   * - func, FF
     - +262.0, lane 7 ``valid_rise`` to ``scan_out[7]``
     - +6.9, lane 1 matcher ``hit_bin[2]`` to lane 3 ``compare_y_offset[57]``
   * - shift, SS
     - +368.6, ``lane_rst_n7`` to its synchronizer (600 ps bound)
     - +21.3, ``lane_data7[1]`` to ``low_half[1]``
   * - shift, FF
     - +485.5, the same
     - +6.9, the same matcher path as func
   * - capture, SS
     - +368.6, ``lane_rst_n7`` to its synchronizer (600 ps bound)
     - +21.3, ``lane_data7[1]`` to ``low_half[1]``
   * - capture, FF
     - +485.5, the same
     - +6.9, the same matcher path as func

At TT: setup +202.9 ps (func), +445.3 ps (shift, capture); hold +18.0 ps (func), +15.6 ps (shift,
capture). The matcher hold path is one ``core_clk`` leaf to another in functional mode and the
same registers on ``scan_clk`` in the test modes, so it binds all three at FF.

Excerpt, func SS setup::

    Startpoint: g_lane[0].u_lane.u_fifo.g_row[0].entry[2]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_fifo.drop_backlog[4]$_SDFF_PP0_
                                            0.5825   data required time
                                           -0.5620   data arrival time

Excerpt, func FF hold::

    Startpoint: g_lane[1].u_lane.u_matcher.hit_bin[2]$_DFF_P_
    Endpoint: g_lane[3].u_lane.u_matcher.compare_y_offset[57]$_DFF_P_
                                            0.1968   data required time
                                           -0.2037   data arrival time

Excerpt, capture SS hold::

    Startpoint: lane_data7[1] (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane.u_capture.low_half[1]$_DFF_P_
                                            0.4412   data required time
                                           -0.4625   data arrival time

Hold buffers by mode
--------------------

``make hold-by-mode`` takes every hold buffer chain out of the final database, puts its loads back
on the net that fed it and times hold at each chain's ends in all six scenes, on wires estimated
from the placement (an estimate: the buffers were sized on extracted wires).

.. list-table::
   :header-rows: 1

   * - Modes in which an end misses hold without the chain
     - Buffers (slack < 0)
     - Buffers (slack < 10 ps, the flow's margin)
   * - func, shift and capture
     - 791
     - 1,104
   * - shift and capture
     - 901
     - 1,214
   * - func and shift
     - 2
     - 10
   * - shift only
     - 13
     - 13
   * - none
     - 1,584
     - 950
   * - all
     - 3,291
     - 3,291

The 1.0 record put 1,966 of 3,464 buffers on functional D pins timed in shift. Capture times the
same D pins on the same ``scan_clk`` tree, and the chains that shift needs there capture needs too
(901 buffers miss in both and none in capture alone). A timing exception that dropped those D
pins' hold in shift would leave capture with the same misses, so there is no such exception to
make. The 1,584 buffers that no mode needs on estimated wires are margin: the flow repairs hold to
10 ps at FF on extracted wires, and the estimate differs from extraction.

Own checks
----------

On the same database: ``make checks`` 8 of 8 (views in a parent 2,432 figures, worst 0.891 ps,
after the parent SDCs were copied again), ``make test-mode-checks`` 8 of 8, ``make checks-bad``
13 of 13, ``make check-test-nets-bad`` stopped as it must. The limit check on the constant nets
passed at every corner: worst 243.1 ps (SS), 177.6 ps (TT), 146.8 ps (FF), at the tracker clock
gate of count pair 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (runs 022, 023)
     - 1.2 (run 026)
   * - cells at synthesis
     - 63,041
     - 63,029
   * - cells after routing (sign-off's count)
     - 72,909
     - 73,438, of them 660 spare cells
   * - hold buffers
     - 3,464 (1.0's), and none added by the ECO
     - 3,291
   * - setup SS, func / shift / capture
     - +22.4 / +339.4 / not a sign-off mode (flow's analysis +333.5)
     - +20.5 / +368.6 / +368.6
   * - hold SS, shift (lane inputs)
     - +14.6
     - +21.3
   * - hold FF, func / shift / capture
     - +12.0 / +9.8 / not a sign-off mode (flow's analysis +13.0)
     - +6.9 / +6.9 / +6.9
   * - core_clk insertion and skew, SS
     - 328.5 / 43.7 ps
     - 329.5 / 36.7 ps
   * - lane 3 insertion (SS)
     - 114.9 ps (the worst lane)
     - 112.0 ps; worst lane 6, 114.6 ps
   * - lane data spread, worst
     - 27.3 ps
     - 27.7 ps (lane 7)
   * - Gray pointer delay / spread, worst
     - 458.1 / 106.6 ps
     - 448.0 / 98.5 ps
   * - SLVT share
     - 4.1%
     - 7.1%
   * - spare cells, area
     - none
     - 660 in 55 islands, 73.8 um2
   * - IR drop
     - 2.30%
     - 2.36%
   * - power on the workload, TT (estimate)
     - 114.5 mW
     - 114.8 mW

What was not run here: ``--release`` (the faults that it adds), and the rebuild from a clean clone;
both are in run 027.
