019 Release run
===============

A clean clone of commit 2d9eb64 with an empty build folder ran ``make signoff``: synthesis,
every layout stage, the views, the whole sign-off and the own checks, on all 15 cores. It
took 62 minutes, of which 43 in sign-off. The synthesized netlist (sha256 8bd4faea) and the
final DEF (sha256 9fe0f577) equal run 017's, so the rebuild repeats the layout exactly, and
the committed LEF and Liberty views equal the rebuilt ones (rebuilt check, 6 of 6)::

    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels
    figures: bench_events_per_kcycle=3200 ... synth_cells=63047 die_area_um2=30789 core_area_um2=29130
      cell_area_um2=13146 wire_length_um=6.3997e+05 power_mw=114.52 period_ns=0.941
      setup_slack_ns=0.023934 hold_slack_ns=0.009831 timed_endpoints=87686 exceptions=17

The figures equal run 018's, and the record check (18 of 18) found them within 2% of
``runs/signoff.csv``. The own checks in the same run::

    check_clocks: PASS
    check_lanes: PASS
    check_gray: PASS
    check_cells: PASS
    scan_shift: PASS
    xprop: PASS
    check_views: PASS (1648 figures within 2 ps, worst 0.878 ps)
    7 passed, 0 failed

``signoff run signoff/saharsa_mpr.toml --release`` followed in the same clone and took 42
minutes. It planted all five faults of the configuration, the four release-only ones
included, and each turned its item from pass to fail (faults, 5 of 5)::

    PASS  faults       5 of 5 items passed, 162 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the whole run's and the README's. Commit 2d9eb64 is release 1.0.
