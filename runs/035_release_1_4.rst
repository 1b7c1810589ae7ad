035 Release 1.4's release runs: both ``--release`` verdicts on the clean clone of c87fbdd
=======================================================================================

The clean clone of commit c87fbdd (the release commit; the commits after it change documents and
run records only) whose ``make signoff`` run 034 records, with the build folder that run wrote from
empty, the clone moved into the folder where sign-off finds the locked files. Both
configurations ran ``signoff run ... --release -j 7``, each with its own ``--out``, on 15 cores.

A first start of both runs side by side at the same minute ended the specification's after 7
minutes: the kernel killed its sign-off process for want of memory while both runs' parallel
layout readers were at their peak (exit 137). The grade's run went on unharmed. The
specification's was started again 41 minutes later, once the grade's was past that peak, with a
guard that would have paused it had the machine's used memory passed 40 GB; it never did (peak
33.5 GB). Only the second start counts below.

``signoff run signoff/saharsa_mpr_1200mhz.toml --release -j 7``, exit 0 after 186 minutes
(11:45 to 14:51), most of it the planted faults::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 413 s
    PASS  slack        54 of 54 items passed, 1021 s
    PASS  bench        25 of 25 items passed, 1254 s
    PASS  gatesim      24 of 24 items passed, 2551 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 8183 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=2833 ... synth_cells=62816 ... power_mw=125.54 period_ns=0.833 setup_slack_ns=0.028951 hold_slack_ns=0.00952 ...
    SIGNOFF PASS saharsa_mpr_1200mhz: 32 passed; not applicable: antenna, levels

``signoff run signoff/saharsa_mpr.toml --release -j 7``, exit 0 after 192 minutes (12:26 to
15:38)::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  frozen       7 of 7 items passed, 351 s
    PASS  slack        54 of 54 items passed, 1001 s
    PASS  bench        25 of 25 items passed, 1023 s
    PASS  gatesim      24 of 24 items passed, 2622 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 8518 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=3200 ... synth_cells=62816 ... power_mw=114.99 period_ns=0.941 setup_slack_ns=0.033437 hold_slack_ns=0.00952 ...
    SIGNOFF PASS saharsa_mpr: 32 passed; not applicable: antenna, levels

Every one of the eight planted faults was caught in each configuration: the two test-mode loads
by the capture simulation and the gate-level capture run, the capture flop out of its fence by
the lane check, the two unmasked forwards by the ``fields`` run, the removed control reserve by
the ``fullfifo`` run, the test-mode load on the synthesized netlist by ``equiv`` (964 of 20,858
registers differ) and the binary read pointer by ``crossings``.

Both runs read the inputs that run 034 names: final DEFs ``c6570607`` (1.3, the ``frozen``
reference) and ``23224024`` (the ECO), and 1.4's synthesis (62,816 cells). ``rebuilt`` found the
views of the build equal to ``handoff/1.4`` (13 of 13), and ``record`` found all 18 figures of
each configuration equal to ``runs/signoff.csv``.

Comparison with the README
--------------------------
Every figure that the release runs print equals the README's (run 034): setup +33.4 ps at
1.0625 GHz and +29.0 ps at 1.2 GHz, hold +9.5 ps, power 115.0 and 125.5 mW at TT, throughput
3,200 and 2,833 events per 1,000 cycles, 62,816 cells at synthesis, die 30,789 um2. The IR-drop
and SRAM-path figures rest on the SRAM's typical-only views and stay estimates.

What the release runs leave out: the 1.2 GHz grade's ``mincount`` run is an extra bench of its
configuration, and the release bench of that grade ran its twelve runs of
``design_1200mhz.json`` without it (the specification's bench ran ``mincount`` among its twelve).
The grade's ``mincount`` passed in ``make bench-1200mhz`` (13 of 13) and in the whole sign-off of
run 034, where coverage and mutants run it.

The release bar of 1.4 is met in both grades, and 1.4 replaces 1.3 as the tape-out base of both.
