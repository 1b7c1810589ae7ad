028 Release 1.2's --release verdict
===================================

A clean clone of commit b4eed37 with an empty build folder, on 15 cores. The lock beside the clone
held only the specification's limits file (``signoff/saharsa_mpr.limits.toml``, unchanged since
release 1.2), since the testbench, its cases and the grade's limits were locked after that release.

``make signoff`` rebuilt the release exactly (final DEF sha256 ``74d8c815``, as in runs 026 and 027)
and ended with exit 0 after 35 minutes::

    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels
    8 passed, 0 failed                      (make checks)
    test-mode checks: 8 passed, 0 failed    (make test-mode-checks)

``signoff run signoff/saharsa_mpr.toml --release`` then ran on the same build to its verdict, exit 0
after 5,397 s (90 minutes). Every check passed, and every one of the eight planted faults was caught::

    PASS  slack        54 of 54 items passed, 446 s
    PASS  gatesim      22 of 22 items passed, 676 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 4336 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=3200 ... setup_slack_ns=0.020507 hold_slack_ns=0.006853 ...
    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels

The release bar of 1.2 is met.
