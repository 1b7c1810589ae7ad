018 Whole sign-off of run 017's layout
======================================

``signoff run signoff/saharsa_mpr.toml --record`` on a clean clone at commit 8f255c7 with run
017's build copied in, on 7 cores, took 70 minutes::

    SIGNOFF FAIL saharsa_mpr (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Every check passed but ``clocks``, which failed on the pending list alone: the clock-pin slew
at the typical corner now passes, and sign-off wants the two rows that listed it removed::

    fail pending/slew/func/TT: nothing fails under the pending row saharsa_mpr:clocks:slew/func/TT: remove the row

Commit d3079bd empties ``signoff/pending``. The run wrote ``runs/signoff.csv`` (commit 9ed6ba3).
The rebuilt check compared the committed LEF and five Liberty views with the ones the build
wrote, and passed. The one fault that runs outside a release (a lane capture flop out of its
fence) was caught.

Worst paths
-----------

Short excerpts of sign-off's worst setup and hold paths of each mode at SS and FF, in ns.
Paths through an SRAM rest on its typical-only view (none of these does).

Functional mode, SS, setup: a lane FIFO read into the lane reader::

    Startpoint: g_lane[4].u_lane.u_fifo.g_row[10].entry[18]$_DFF_P_
    Endpoint: g_lane[4].u_lane.u_reader.photon_bin[2]$_DFF_P_
                                            0.5623   data arrival time
                                            0.0239   slack (MET)

Functional mode, SS, hold: a scan hop from the tracker into a matcher::

    Startpoint: u_tracker.run_filter_shift[1]$_DFFE_PP_
    Endpoint: g_lane[7].u_lane.u_matcher.compare_match[17]$_DFF_P_
                                  0.0062    0.2769   library hold time
                                            0.0255   slack (MET)

Functional mode, FF, setup: a chain's last flop to its scan output::

    Startpoint: g_lane[7].u_lane.u_capture.valid_rise$_DFF_P_
    Endpoint: scan_out[7] (output port clocked by core_clk)
                                            0.2150   slack (MET)

Functional mode, FF, hold::

    Startpoint: u_crossbar.g_bank[3].g_arrival[0].entry_1[3]$_DFF_P_
    Endpoint: u_crossbar.g_bank[0].g_arrival[2].entry_1[12]$_DFF_P_
                                  0.0040    0.1823   library hold time
                                            0.0123   slack (MET)

Shift mode, SS, setup: a raw lane reset to its first synchronizer stage::

    Startpoint: lane_rst_n5 (input port clocked by scan_clk)
    Endpoint: g_lane[5].u_lane.u_lane_reset_sync.u_sync.stage1$_DFF_P_
                                            0.3394   slack (MET)

Shift mode, SS, hold: a lane input at its capture flop::

    Startpoint: lane_data7[5] (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane.u_capture.low_half[5]$_DFF_P_
                                  0.0119    0.4424   library hold time
                                            0.0146   slack (MET)

Shift mode, FF, setup::

    Startpoint: lane_rst_n7 (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane.u_lane_reset_sync.u_sync.stage1$_DFF_P_
                                            0.4740   slack (MET)

Shift mode, FF, hold: a scan input into the first flop of chain 2::

    Startpoint: scan_in[2] (input port clocked by scan_clk)
    Endpoint: g_lane[3].u_lane.u_matcher.g_slot[19].g_compare.window_q[6]$_DFF_P_
                                  0.0099    0.3298   library hold time
                                            0.0098   slack (MET)

The lane inputs' hold in shift mode at SS reads +14.6 ps here against +26.8 ps in the flow's
one-corner report, since sign-off places the tester's window at its own mean register
arrival. Run 009's report of its +3.3 ps shift hold at FF was not kept. On run 008's layout,
rebuilt in run 010, the flow's one-corner report at FF put the worst shift hold on a scan hop
(``u_status.g_lane[5].drop_count_q[12]`` SI, +6.9 ps). The hops now lie on one clock leaf or
take buffers, and the worst shift hold at FF is the tester's ``scan_in[2]`` at +9.8 ps. The
capture-to-word paths inside each lane, whose branches now differ, meet setup and hold in
every mode and corner, as every slack item passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (run 008's layout)
     - This run
   * - Setup WNS, func SS / TT / FF
     - +28.9 / +169.6 / +217.9 ps
     - +23.9 / +161.2 / +215.0 ps (*est.*)
   * - Hold WNS, func SS / TT / FF
     - +26.1 / +19.1 / +8.3 ps
     - +25.5 / +18.9 / +12.0 ps
   * - Setup WNS, shift SS / TT / FF
     - +324.8 / +410.9 / +459.2 ps
     - +339.4 / +426.9 / +474.0 ps
   * - Hold WNS, shift SS / TT / FF
     - +13.2 / +7.2 / +3.3 ps
     - +14.6 / +17.0 / +9.8 ps
   * - Clock-pin slew at TT, worst
     - 86.6 ps, 139 pins over 60 ps
     - 35.4 ps, none over
   * - Static IR drop, VDD / VSS
     - 2.34% (16.4 mV)
     - 2.30% (16.1 mV) / 2.26% (15.8 mV)
   * - Power on the workload run, TT
     - 114.6 mW (*est.*)
     - 114.5 mW (*est.*)
   * - Coverage, lines / branches
     - pass
     - 99.1% / 98.9%
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
   * - DRC, LVS, routing
     - pass
     - pass: 258 rules run, 0 opens and shorts of 77,597 nets
   * - Cells at synthesis (sign-off's count), die area
     - 62,727, 30,789 um2
     - 63,047, 30,789 um2 (goal at most 31,000)
   * - Timed endpoints, exceptions
     - not recorded
     - 87,686, 17 exceptions covering 1,446 endpoints

Mutant survivors printed as notes: 15, 28, 91, 104 and 108, which ``tb/README.rst`` answers
(15 proved equal, 91 and 108 held unreachable by bench-side bound checks, 28 and 104 open).
