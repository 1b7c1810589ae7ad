009 Whole sign-off of run 008
=============================

Sign-off was run whole, in both modes and at the slow, typical and fast corners, on run 008's
layout (flow of commit f74150e, RTL frozen at commit 2da3d9c, lane FIFO depth 4), from a
clean checkout of commit d078d80 with the synthesized netlist, DEF and GDS of run 008 copied
in. It took 37 minutes and ended::

    SIGNOFF FAIL saharsa_mpr (not signed off): 27 passed; failed: clocks, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every check of run 006 that failed now passes: the netlist is read (rtl, structure,
crossings, equiv, power and ir pass), every port meets a buffer, hold is met in every mode
and corner, lane 5's capture registers sit within the port-register bound, and the router
leaves no marker. Two items fail::

    FAIL  clocks       35 of 37 items passed
            fail slew/func/TT: 86.551 ps (at most 60), g_lane[2].u_lane.u_capture.word[2]$_DFF_P_/CLK;
              139 of 20858 pins over
            fail slew/shift/TT: 86.551 ps (at most 60), g_lane[2].u_lane.u_capture.word[2]$_DFF_P_/CLK;
              139 of 20858 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for saharsa_mpr: run once with --record, and commit it

The slew fault follows run 008's lane change, which starts the capture and word branches at
the lane clock mux itself. The 139 pins over the limit are lane capture registers, the worst a
word register of lane 2. The next step is to drive the word branches through a buffer beside
the mux, for which the lead of each lane's capture registers over its mean arrival (95 to
99 ps in the flow against sign-off's 117.6 ps) leaves room. It has not been run. A second whole run with ``--record`` on the same files ended with clocks as the only failure
and wrote ``runs/signoff.csv``.

Mutant survivors, printed as notes, are those of the bench's record: six of 50 drawn, within
the bars (26 of 30 and 18 of 20 caught).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 277.45 x 110.97 um (30,789 um2), core 273.13 x 106.65 um
   * - Cells at synthesis, placed cells, cell area
     - 62,727, 73,974, 13,235 um2
   * - Utilization after routing
     - 57.4%
   * - Setup WNS, functional, SS / TT / FF
     - +28.9 / +169.6 / +217.9 ps (estimate where an SRAM is on the path)
   * - Hold WNS, functional, SS / TT / FF
     - +26.1 / +19.1 / +8.3 ps
   * - Setup WNS, shift, SS / TT / FF
     - +324.8 / +410.9 / +459.2 ps
   * - Hold WNS, shift, SS / TT / FF
     - +13.2 / +7.2 / +3.3 ps
   * - Power on the workload run
     - 114.6 mW, of it 94.3 mW in the SRAMs (estimate, typical-only views)
   * - Static IR drop
     - 2.34% (16.4 mV), limit 3%
   * - Router markers, DRC markers beyond stock
     - 0, 0
   * - Clock pin slew at TT
     - 86.6 ps, limit 60 ps
   * - Throughput on the workload run
     - 3,200 events per 1,000 core cycles

Not run: the faults check (no fault is listed) and the rebuilt check (no view is listed). The
total negative slack is not printed by sign-off; with every slack item passing it is zero.
