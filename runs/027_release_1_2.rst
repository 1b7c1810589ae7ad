027 Release 1.2 from a clean clone
==================================

A clean clone of commit b4eed37 with an empty build folder, on 15 cores. ``make signoff`` ran
synthesis, the layout, the views, the whole sign-off, the own checks and the test-mode checks, and
ended with exit 0 after 82 minutes 52 seconds::

    PASS  rebuilt      12 of 12 items passed, 4 s
    PASS  crossings    11 of 11 items passed, 410 s
    PASS  slack        54 of 54 items passed, 1015 s
    PASS  faults       2 of 2 items passed, 71 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels
    8 passed, 0 failed                      (make checks)
    test-mode checks: 8 passed, 0 failed    (make test-mode-checks)

The rebuild is exact. The final DEF has sha256 ``74d8c815`` and the routed netlist ``fa64b098``,
as in run 026, and the 12 committed hand-off views equal the rebuilt ones byte for byte. The record
check found all 18 figures of run 026 within 2%. The flow's limit check on the constant nets gave
the figures of run 026 (worst 243.1 ps at SS, 177.6 ps at TT, 146.8 ps at FF).

The own checks on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks, lanes, Gray pointers, cells and utilization
     - pass, with run 026's figures
   * - outline, pins and order against release 1.1's LEF
     - pass: 277.452 x 110.97 um, 243 pins with directions, layers, rectangles and edge order
   * - scan shift, four-state reset
     - pass, 660 spare instances left out
   * - views in a parent
     - pass, 2,432 figures within 2 ps, worst 0.891 ps; the three standalone SDCs read alone
   * - capture simulation, every SRAM read unknown
     - pass: 0 of 20,858 scan flops unknown after one capture and after two more
   * - test-mode equivalence, and its bad inputs
     - equivalent; the ``scan_en`` copy and the copy with a spare renamed are rejected
   * - functional comparison's bad input (``~test_mode`` copy)
     - rejected
   * - mutants of the test-mode change in the capture run
     - 9 of 9 caught

``signoff run signoff/saharsa_mpr.toml --release`` started on the same clone at 04:25. Every check
passed (the same 31 lines as above, with the drc deck on more windows), and every one of the eight
planted faults failed its check inside the run: the three bench faults, the Gray pointer made binary
(crossings), the lane capture moved out of its fence, the routed netlist's ``test_mode`` loads on
``scan_en`` (capture simulation), the synthesized netlist's loads on the complement of ``test_mode``
(netlist comparison, 960 registers differ) and, at 06:55, the synthesized netlist's loads on
``scan_en`` in gate simulation::

    FAIL  gatesim      21 of 22 items passed, 5233 s
            fail synth/test=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1168 errors in run capture

The run then started the same gate simulation on a clean copy, to confirm that the item passes
there, one bench run at a time. At the pace of the fault's own run (87 minutes) that ends after this
session's end, so the run's verdict line was not written. The release bar is open until a
``--release`` run of this commit ends in its verdict; every check and fault it judges has been seen
to pass or be caught here.

CI (``.ci/run`` with an empty ``HOME``, on a clean clone of the same commit) passed 11 of 11 steps
in 11.7 minutes, beside this run's layout.
