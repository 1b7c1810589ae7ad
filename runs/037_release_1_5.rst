037 Release 1.5: clean-clone rebuild and release runs
=====================================================

The release commit 1403f94 was cloned into a folder beside the locked files, with an empty build
folder (a link to one under ``/var/cache``). There ``make synth``, ``make -f flow/flow.mk final``
and ``make views`` rebuilt the layout exactly in 10.5 minutes: final DEF sha256
``509a9d5abc85e3cbfa6b75ac69fe9cad0fb7a42ca4aeb80d1bab8b88ec593518``, as in run 036, and the
test-net check read the same 300.8 ps at SS. The plain whole sign-offs of ``make signoff`` were not
run again there; the release runs below include every check that they make.

Release runs
------------
``signoff run ... --release -j 12`` on cores 0 to 11, one configuration after the other. The planted faults run their sign-off checks on one core each, which is most of each run's time (43 and 91 minutes):

- ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` (64 minutes)
- ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels`` (112 minutes)

Each had ``lock`` 3 of 3, ``rebuilt`` 13 of 13 (the views equal ``handoff/1.5``), ``record`` 18 of
18 (every figure within 2% of run 036's) and all eight planted faults caught. The printed figures
equal run 036's::

    figures: ... synth_cells=63062 ... power_mw=114.78 period_ns=0.941 setup_slack_ns=0.030259 hold_slack_ns=0.010519 ...
    figures: ... synth_cells=63062 ... power_mw=125.33 period_ns=0.833 setup_slack_ns=0.030259 hold_slack_ns=0.010519 ...

A release run leaves extra benches out, so the mutants check judges the design JSON's own runs: 27
of 30 caught (bar 26) and 17 of 20 (bar 14). Survivor 10 (``frame_flush.sv:198``, the flush's
select of a pending centre) is caught by the extra run ``flushwrite``, which the plain runs of run
036 count (28 of 30). Coverage stays 99.1% of lines and of branches by the design's own bench.

Own checks on the clone
-----------------------
``make checks`` passed 8 of 8 and ``make test-mode-checks`` 10 of 10 on the clone's build, on cores 12 to 14
beside the grade's release run, with the figures of run 036 (views in a parent: worst 0.917 ps).

CI
--
``.ci/run`` with an empty HOME on another clean clone (commit 3013d73, the release commit with
documents after it), on cores 12 to 14 beside the specification's release run: 12 passed, 0 failed,
15 minutes.
