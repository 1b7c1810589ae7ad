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
their own ``--out``. At the time of this record both had passed every check up to the planted
faults and were running the faults; their verdicts are not yet in.

CI
--
``env -i PATH=... HOME= FLOW_HOME=... PDK_ROOT=... LAYOUT_CPUS=8-14 LAYOUT_THREADS=7 bash .ci/run``
from a clean clone of 20c2b96 outside the project's folder, beside the release build (its layout
steps pinned to cores 8 to 14 so as not to share the build's), about 15 minutes: ``12 passed, 0
failed``, early sign-off 689 s, the function and grade steps 803 s. The ``lock`` item is not
applicable there, since no lock stands beside that clone.
