033 Release 1.3's release run: a clean clone, ``make signoff`` and both ``--release`` verdicts
=============================================================================================

A clean clone of commit 20c2b96 (the release commit; the commits after it change documents and
run records only) with an empty build folder, on 15 cores, with the lock beside it. CI ran beside
its first half from another clean clone of the same commit.

``make signoff``
----------------
Synthesis, the layout from the floorplan to GDS, the views, both configurations' whole sign-offs,
the own checks and the test-mode checks, in that order. Started 22:42, ended with exit 0 after
110 minutes (CI shared the machine for its first 15)::

    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels
    8 passed, 0 failed                      (make checks)
    test-mode checks: 8 passed, 0 failed    (make test-mode-checks)

The rebuild is exact: final DEF sha256 ``c6570607e483ae02...``, as in run 032, and every view
equals the committed ``handoff/1.3`` (``rebuilt`` 13 of 13 in both configurations). ``record``
compared 18 of 18 figures in each configuration with ``runs/signoff.csv``, which run 032 wrote.
``lock`` passed 3 of 3 in both. Both configurations' figures equal run 032's: setup +33.4 ps,
hold +9.4 ps, power 115.0 mW (1.0625 GHz) and 125.5 mW (1.2 GHz) at TT, throughput 3,200 and
2,833 per 1,000 cycles. The own checks gave the figures of run 032 (``check_views: PASS (3896
figures within 2 ps, worst 0.799 ps)``).

``signoff run ... --release``
-----------------------------
Both started on the same build once ``make signoff`` had signed off (the specification's at 00:22,
beside the own and test-mode checks, and the grade's at 00:33), side by side with ``-j 7`` each and
their own ``--out``. A guard would have paused the grade's run had the machine's used memory
passed 42 GB; it never did (peak 37.0 GB).

``signoff run signoff/saharsa_mpr.toml --release -j 7``, exit 0 after 198 minutes (00:22 to
03:40), most of it the planted faults, whose gate-level runs shared the machine with the other
run's::

    PASS  slack        54 of 54 items passed, 1558 s
    PASS  gatesim      22 of 22 items passed, 2988 s
    PASS  faults       8 of 8 items passed, 8558 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=3200 ... power_mw=114.99 period_ns=0.941 setup_slack_ns=0.033437 hold_slack_ns=0.00937 ...
    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels

Every one of the eight planted faults was caught.

``signoff run signoff/saharsa_mpr_1200mhz.toml --release -j 7``, exit 0, ended 04:07 (started 00:33, 214 minutes)::

    PASS  bench        25 of 25 items passed, 1389 s
    PASS  slack        54 of 54 items passed, 1432 s
    PASS  gatesim      24 of 24 items passed, 3084 s
    PASS  faults       8 of 8 items passed, 9579 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=2833 bench_window_start_ns=2564 bench_window_end_ns=20057 synth_cells=63029 die_area_um2=30789 core_area_um2=29130 cell_area_um2=13264 wire_length_um=6.5515e+05 power_ ...
    SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels

Every one of the eight planted faults was caught.


CI
--
``env -i PATH=... HOME= FLOW_HOME=... PDK_ROOT=... LAYOUT_CPUS=8-14 LAYOUT_THREADS=7 bash .ci/run``
from a clean clone of 20c2b96 outside the project's folder, beside the release build (its layout
steps pinned to cores 8 to 14 so as not to share the build's), about 15 minutes: ``12 passed, 0
failed``, early sign-off 689 s, the function and grade steps 803 s. The ``lock`` item is not
applicable there, since no lock stands beside that clone.

The release bar of 1.3 is met in both grades, and 1.3 replaces 1.2 as the tape-out base of both.
