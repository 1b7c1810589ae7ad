023 Release 1.1 from a clean clone
==================================

``make signoff`` in a fresh clone of commit 2f44d2a with an empty build folder, on 15 cores,
ended with exit 0 in 101 minutes. It rebuilt release 1.0 and signed it off, then built the ECO
and signed off release 1.1, each followed by the project's own checks.

Release 1.0 again
-----------------

Synthesis gave the netlist of run 017 (sha256 8bd4faea) and the flow the same final DEF (sha256
9fe0f577). The 1.0 configuration passed as in run 019, and so did its own checks::

    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels
    check_views: PASS (1648 figures within 2 ps, worst 0.878 ps)
    7 passed, 0 failed

Release 1.1
-----------

The ECO stage on that database gave run 022's DEF (sha256 5241e981) and netlist (sha256
b7b77367) exactly, and the views of 1.1 equal ``handoff/1.1`` byte for byte. The picture that
make wrote equals the committed ``doc/layout_1.1.png``.

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 44 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels

Sign-off's figures of the change: 29 cells added, 0 removed, resized or moved, 58 nets
rerouted; 72,909 cells placed; the planted fault (forward gates on ``scan_en``) ended the
capture simulation with ``capture_sim: FAIL``. The record check compared the main figures with
those recorded in run 021 and found all 18 within 2%.

Worst paths of the 1.1 sign-off, in ns:

::

    setup/func/SS   0.022441  g_lane[0].u_lane.u_fifo.g_row[13].entry[18]$_DFF_P_/QN to g_lane[0].u_lane.u_reader.photon_bin[1]$_DFF_P_/D
    hold/func/SS    0.025549  u_tracker.run_filter_shift[1]$_DFFE_PP_/QN to g_lane[7].u_lane.u_matcher.compare_match[17]$_DFF_P_/SI
    setup/func/FF   0.29562   g_lane[5].u_lane.u_fifo.g_row[13].entry[18]$_DFF_P_/QN to g_lane[5].u_lane.u_reader.photon_bin[5]$_DFF_P_/D
    hold/func/FF    0.011964  g_lane[5].u_lane.u_fifo.g_row[7].entry[38]$_DFF_P_/QN to g_lane[5].u_lane.u_fifo.g_row[0].entry[42]$_DFF_P_/SI
    setup/shift/SS  0.33936   lane_rst_n5 to g_lane[5].u_lane.u_lane_reset_sync.u_sync.stage1$_DFF_P_/D
    hold/shift/SS   0.01459   lane_data7[5] to g_lane[7].u_lane.u_capture.low_half[5]$_DFF_P_/D
    setup/shift/FF  0.47401   lane_rst_n7 to g_lane[7].u_lane.u_lane_reset_sync.u_sync.stage1$_DFF_P_/D
    hold/shift/FF   0.009829  scan_in[2] to g_lane[3].u_lane.u_matcher.g_slot[19].g_compare.window_q[6]$_DFF_P_/SI

None of these paths passes a cell or net of the ECO. The worst setup at SS is a lane FIFO read
into the reader, as in 1.0, where lane 4's was worst (+23.9 ps) and lane 0's now is (+22.4 ps);
the ECO touched no lane net, and the cause of the 1.5 ps was not traced. The worst hold is
the same ``scan_in[2]`` hop (+9.8 ps). The functional setup figure at FF in the table below, +215.0
ps, is that of the ``scan_out[7]`` output budget, as in 1.0.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 019)
     - Release 1.1 (this run)
   * - setup, func SS / TT / FF
     - +23.9 / +161.2 / +215.0 ps
     - +22.4 / +161.2 / +215.0 ps
   * - hold, func SS / TT / FF
     - +25.5 / +18.9 / +12.0 ps
     - +25.5 / +18.9 / +12.0 ps
   * - setup, shift SS / TT / FF
     - +339.4 / +426.9 / +474.0 ps
     - +339.4 / +426.9 / +474.0 ps
   * - hold, shift SS / TT / FF
     - +14.6 / +17.0 / +9.8 ps
     - +14.6 / +16.5 / +9.8 ps
   * - clock-pin slew at TT
     - 35.4 ps
     - 35.4 ps
   * - worst slew, every mode and corner
     -
     - 227.9 ps (``load_slew4731/Y``, a 1.0 cell)
   * - IR drop VDD / VSS
     - 2.30% / 2.26%
     - 2.30% / 2.26%
   * - power on the workload, TT (estimate)
     - 114.5 mW
     - 114.5 mW
   * - coverage, lines / branches
     - 99.1% / 98.9%
     - 99.1% / 99.1%
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

Own checks
----------

``make eco-checks`` ran the 1.0 targets' checks on the 1.1 layout and views (7 passed, 0
failed; views in a parent 1,648 figures, worst 0.883 ps), and ``make eco-own-checks`` the
checks of the change (9 passed, 0 failed)::

    capture_sim: PASS
    after capture 1: 0 of 20858 scan flops unknown (written_count 0, flush_data 0, tracker_data 0, other 0)
    capture_sim-1.0: rejected the bad input, as it must
    after capture 1: 960 of 20858 scan flops unknown (written_count 192, flush_data 512, tracker_data 256, other 0)
    eco-equiv-test-scan-en: rejected the bad input, as it must
    eco-equiv-test-original: rejected the bad input, as it must
    eco-equiv-1.0-bad: rejected the bad input, as it must
    mutant bank_select_forward: caught by +test=capture
    1.0 RTL: caught by +test=capture
    FIGURE slow hold worst slack 13.8 ps, TNS 0.0 ps, 0 misses of 42263 endpoints
    FIGURE fast hold worst slack 13.0 ps, TNS 0.0 ps, 0 misses of 42263 endpoints
    release 1.1 checks: 9 passed, 0 failed

The equivalence runs took 21.4 s (test mode) and 6.9 s (against 1.0), and the capture
simulation 16 s. Capture timing on this layout: setup +333.5 / +474.0 ps and hold +13.8 /
+13.0 ps at SS / FF, no miss, 768 registers held by the closed clock gates.

Release run
-----------

``signoff run signoff/saharsa_mpr_eco.toml --release`` on the same clone, after ``make
signoff``, took 29 minutes and repeated every figure of the whole run. It planted the fault of
the configuration, which turned its item from pass to fail (faults, 1 of 1)::

    PASS  faults       1 of 1 items passed, 50 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels

Commit 2f44d2a is release 1.1.
