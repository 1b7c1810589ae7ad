006 First sign-off run
======================

Sign-off was run on a copy of run 005's final layout (RTL of commit 9ee03f6 at depth 8, the
flow of commit 293be84), with every check but those of the testbench group, which had
passed on their own. It took 38 minutes.

Passed: size, placement, grid, macros, lvs, drc, corners, sdc, constrained and exceptions.
DRC ran on 70 of the 348 windows and found nothing beyond the rules that stock blocks break.
Setup slack was +25 ps at the slow corner in the functional mode, the worst of all scenes.

Failed, by class:

- **Netlist reading** (rtl, structure, crossings, equiv, power, ir): the netlist reader
  stopped at ``core_clk_scan_clock1``, a buffer that the flow had given the name of its own
  output net::

      ERROR: Cannot add cell `\core_clk_scan_clock1' because a signal with the same name was
      already created

  The same fault left 736 nets, the scan clock chains and the scan-enable tree, without
  parasitics. The flow now names such nets with a ``_net`` suffix (commit b1f70b9).
- **electrical**: 155 ports meet logic with no buffer between, clocks and resets among them.
- **slack**: hold at the fast corner misses by up to 20 ps on 702 endpoints, all from a lane's
  capture word register into its FIFO rows and holding register; hold in shift mode misses by
  21 ps from ``lane_data0[9]`` to its capture register, since the lane input nets were kept
  untouched and the tester's inputs have a minimum delay of 0::

      fail hold/func/FF: -0.020184 ns, g_lane[5].u_lane.u_capture.word[11]$_DFF_P_/QN to
        g_lane[5].u_lane.u_fifo.hold_word[11]$_DFFE_PP_/D; 702 of 45906 endpoints miss
      fail hold/shift/SS: -0.021214 ns, lane_data0[9] to
        g_lane[0].u_lane.u_capture.low_half[9]$_DFF_P_/D; 50 of 46952 endpoints miss

- **clocks**: lane 5's capture registers arrive 122 ps before the mean arrival of its tree,
  against 117.6 ps (5% of the lane period)::

      fail port_skew/func/SS/lane_clk5: 0.12232 ns (at most 0.1176)

- **routing**: the 10 router markers of run 005 at the SRAMs' rclk pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 283.5 x 113.4 um (32,149 um2)
   * - Cells placed, cell area
     - 82,610, 14,442 um2
   * - Setup WNS, slow / typical / fast (functional)
     - +25.4 / +183.7 / +226.5 ps
   * - Hold WNS, slow / typical / fast (functional)
     - +2.8 / -5.6 / -20.2 ps
   * - Hold WNS, slow / typical / fast (shift)
     - -21.2 / -8.4 / -20.2 ps
   * - Router markers
     - 10

Not run here: the testbench group (design, bench, coverage, mutants, gatesim), rebuilt,
levels, goals, faults and record.
