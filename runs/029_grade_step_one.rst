029 The 1.2 GHz grade, step one: cases, configuration and a first study on release 1.2
======================================================================================

All on release 1.2's RTL and layout (final DEF sha256 ``74d8c815``, the build of run 028); no file
under ``rtl/``, ``constraints/`` or ``flow/`` changed.

Cases and the resets run
------------------------
``model/gen_cases.py --core-ps 833`` writes the runs whose stimulus or expectation rests on the core
period (workload, join, resets) and the run ``guard`` into ``tests/cases/1200mhz``. Without the
argument the generator writes every locked case of ``tests/cases`` (and, with ``--depth``, of
``depth8`` and ``depth16``) byte for byte as locked (22 files compared with ``cmp``).

The locked resets run fails at 0.833 ns (``frame 0: fields sum to 767, expected 520 to 736``)
because its expectation is wrong at that ratio, not the design: the model's core-reset windows
count the reset's two synchronizer cycles and the 128-cycle SRAM sweep at 941 ps (130 cycles, 52
lane clocks); at 833 ps the same sweep ends after 46 lane clocks, the lane FIFOs reopen about six
lane clocks earlier, and more words are counted. With the windows derived from the period
(``reopen_window``), the grade's resets run passes on the unchanged RTL. No design fault was found.

Guards (derived in the generator's ``guards()`` and in doc/plan.rst, Barrier, tracker and flush):
the subframe guard is the drain, idle check and tracker allowance of 214 core cycles plus the
margin of 1.2's 96 lane clocks: 86 lane clocks at 0.833 ns (96 at 0.941). The frame guard adds the
flush of 1,092 port words at 1.25 ns, rounded up to hundreds of core cycles (1,700 at 0.833 ns):
712 lane clocks (720 at 0.941). The run ``guard`` sends every subframe and frame end with those
guards.

``make bench-1200mhz`` (the locked bench, core at 0.833 ns): 12 of 12 runs passed.
``signoff run signoff/saharsa_mpr_1200mhz.toml --only lock,design,bench``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        25 of 25 items passed, 38 s
    figures: bench_events_per_kcycle=2833 bench_window_start_ns=2564 bench_window_end_ns=20057

Setup misses by path class at 0.833 ns (``make path-classes``)
---------------------------------------------------------------
The flow's timer, slow corner, ``constraints/func_1200mhz.sdc``. Totals equal the timer's own
total negative slack (the script fails otherwise; it failed once on a unit error in its sum).

Routed database, extracted parasitics, propagated clocks: 358 endpoints, worst -84.4 ps, total
-6,055.6 ps.

==================  =====  ========  ========  =====================================================================
class               count  worst ps  total ps  worst path
==================  =====  ========  ========  =====================================================================
ports                   0         -         -
SRAM RMW               19     -11.2     -90.7  g_bank[7].u_bank.update_key[1] -> its SRAM
crossbar               17     -58.5    -289.0  u_crossbar.g_bank[0].priority_lane[0] -> u_crossbar.bank_hit_spad[2]
window broadcast        0         -         -
matcher and select     58     -39.5    -525.1  g_lane[5] u_reader.photon_y[2] -> u_matcher.compare_match[21]
FIFO read side         74     -84.4  -1,818.2  g_lane[2] u_fifo.drop_backlog[4] -> drop_backlog[13]
tracker               187     -63.1  -3,323.3  u_tracker.weight_y[1] -> g_engine[1].u_engine.y_moment[12]
other                   3      -6.0      -9.3  u_config.address_q[5] -> u_window_table.g_spot[40] clock gate
==================  =====  ========  ========  =====================================================================

Placement (``3_place``), parasitics estimated, ideal clocks: 517 endpoints, worst -126.2 ps, total
-17,012.3 ps: ports 1 (-3.2), SRAM RMW 64 (-92.6, -3,040.7), crossbar 0, window broadcast 0,
matcher and select 18 (-54.5), FIFO read side 85 (-84.9, -2,387.3), tracker 300 (-126.2,
-10,667.1), other 49 (-48.8, -593.6). At 0.941 ns the routed database gives no failing endpoint
(worst +14.4 ps in the flow's timer; sign-off +20.5 ps).

Trial synthesis at 0.833 ns
---------------------------
``make synth-trial-sdc SDC=constraints/func_1200mhz.sdc`` (run before this record's build, on the
same commit's RTL): 64,469 cells (1.2: 63,041), std-cell area 10,694.5 um2 (+111.5 um2), LVT 19.2%
(1.2: 9.2%), no SLVT; starting utilization 53.51% in the fixed outline, 0.01 point over the
project's 53% plus or minus 0.5. Synthesis therefore stays at 1.2's constraints.

Not done in this step
---------------------
The grade's whole sign-off on 1.2's layout, the stages of each class's worst path and the written
proposal were not done in this run; they are in runs 030 and 031 (``030_grade_baseline.rst``).
