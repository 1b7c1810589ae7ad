017 Final layout
================

The layout that the closure signs off, built by the whole flow from the floorplan on the
netlist of the handshake change (63,059 cells, RTL a20dbca) with flow commit 71d4927: run 016
with 10% of each slew and capacitance limit kept in hand in the repairs after placement. A
rebuild in a clean clone from the same commit gave the same netlist (sha256 8bd4faea) and
layout. The stages took 14 minutes on 8 threads, the views 7 more.

.. list-table::
   :header-rows: 1

   * - Figure, flow's one-corner reports and own checks
     - Run 008 (rebuilt in run 010)
     - This run
   * - Die, starting utilization
     - 277.45 x 110.97 um (30,789 um2), 53.04%
     - 277.45 x 110.97 um (30,789 um2), 53.11%
   * - Cells at synthesis, after routing
     - 62,739, 73,974
     - 63,059, 72,880
   * - SLVT share
     - 5.1%
     - 4.1%
   * - Setup WNS, func SS / TT / FF
     - +18.2 / +176.1 / +224.2 ps
     - +15.8 / +163.1 / +218.8 ps
   * - Hold WNS, func SS / TT / FF
     - +26.8 / +19.4 / +7.9 ps
     - +26.8 / +19.8 / +13.0 ps
   * - Hold WNS, shift SS / TT / FF
     - +20.4 / +15.3 / +6.9 ps
     - +26.8 / +20.1 / +13.0 ps
   * - Clock-pin slew at SS / TT / FF, worst
     - 111.9 / 90.3 / 82.2 ps
     - 47.5 / 35.9 / 33.0 ps
   * - core_clk insertion, skew, clock check SS / FF
     - 326.6, 38.6 / 214.0, 28.4 ps
     - 328.3, 43.5 / 213.5, 33.6 ps
   * - dsp_clk insertion, skew, clock check SS / FF
     - 191.4, 2.7 / 129.2, 1.5 ps
     - 128.1, 1.4 / 80.7, 1.8 ps
   * - Lane clock insertion, lane check SS, worst
     - 113.1 ps (lane 7)
     - 114.9 ps (lane 3)
   * - Lane clock spread, worst
     - 5.9 ps
     - 5.2 ps (FF)
   * - Lane data spread, lane check SS, worst
     - 36.7 ps (lane 7)
     - 27.3 ps (lane 5)
   * - Capture lead over the lane's mean arrival, flow
     - 90.4 to 99.3 ps
     - 86.4 to 92.4 ps
   * - Gray pointers, worst delay / spread
     - 334.7 / 51.5 ps
     - 458.1 ps (lane 3 write) / 106.6 ps (lane 6 write)
   * - Output FIFO Gray pointers, SS: read / write, worst and spread
     - 261.8, 19.9 / 207.2, 4.8 ps
     - 249.9, 22.8 / 205.7, 7.9 ps
   * - ``hist_valid``, ``hist_data`` setup / hold, SS
     - +276.1 / +157.0 ps
     - +387.7 / +167.6 ps
   * - ``hist_valid``, ``hist_data`` setup / hold, FF
     - +516.4 / +88.2 ps
     - +555.3 / +75.6 ps
   * - ``hist_ready`` setup / hold, SS
     - +59.3 / +115.0 ps
     - +108.4 / +126.2 ps
   * - ``hist_ready`` setup / hold, FF
     - +330.8 / +51.6 ps
     - +370.8 / +51.0 ps
   * - Hold buffers
     - 5,159
     - 3,464

The lane FIFO write sides now stand at their pins, so the write pointers run further to their
synchronizers in the core than in run 008 (458.1 ps against the 600 ps limit, spread 106.6 ps
against 150 ps), and the read pointers run back the same way.

Hold buffers
------------

Classified by ``scripts/report_hold_buffers.tcl``, which follows each chain through up to six
levels of logic to the register with the least hold slack behind it:

.. list-table::
   :header-rows: 1

   * - Class, binding scene
     - Run 008
     - This run
   * - Scan hop (Q to SI), functional FF and shift FF
     - 2,994
     - 373
   * - Functional D pins in shift mode, between domains that share ``scan_clk`` there
     - 1,392 (with first synchronizer stages)
     - 1,966 (444 of them first synchronizer stages)
   * - Functional D pins, functional FF (word register into the lane FIFO, matchers, crossbar)
     - 167
     - 880
   * - SRAM inputs, functional FF
     - 17
     - 107
   * - Input ports other than the lanes, shift FF
     - 7
     - 8
   * - Lane inputs
     - 0
     - 0
   * - No register within six levels has hold slack under 100 ps
     - 582 (first-level count only)
     - 130
   * - Total
     - 5,159
     - 3,464

Run 008's counts follow each chain only to its first load, so its classes other than the
scan hops are not comparable with this run's. The scan hop class, the largest, was fixed at
its cause in run 011 (restitching by clock leaf). The largest class now is the functional D
pins timed in shift mode: paths from one domain into another that in functional mode are
asynchronous crossings without a hold check, and that in shift mode run on one clock while
every scan mux selects SI. They take buffers because the lane trees aim 45 ps early in shift
mode for the lane inputs' hold (run 015). Removing them would need a timing exception on
those D pins in shift mode, with its proof, which is not made here.
