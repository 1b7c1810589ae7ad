021 Release 1.1 sign-off and the test_mode tree
===============================================

The first whole sign-off of release 1.1 (``signoff run signoff/saharsa_mpr_eco.toml --record``,
commit 9f7a6e0's configuration on run 020's layout, 32 minutes on 15 cores) passed 30 checks and
failed one::

    FAIL  electrical   11 of 13 items passed, 689 s
            fail slew/func/SS: 1 pins over; worst eco_test_mode_buf_1/A 0.334 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_test_mode_buf_1/A 0.334 ns (at most 0.32)
    SIGNOFF FAIL saharsa_mpr_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, levels, record

Everything else passed there: equivalence in functional mode, the frozen check and the goals
(27 cells added, none moved or removed), the bench with the capture run on the patched RTL and
gate simulation of every run on the synthesized and routed netlists (22 of 22), coverage (99.1%
of lines, 99.1% of branches), mutants (28 of 30 and 17 of 20, the same survivors as 1.0; the
mutant on the new flush enable was caught by the capture run), crossings, setup and hold in both
modes, DRC, LVS, power (114.5 mW, estimate) and IR drop (2.30% VDD), and the planted fault.

Cause
-----

Run 020's inverter (INVx3 beside the ``test_mode`` port buffer, at x = 4 um) drove two buffers
at x = 60 and 200 um on one net. The flow's own slew report showed nothing, because both modes
hold ``test_mode`` constant and the timer then leaves the net's slew out, while sign-off checks
every pin. The ECO stage now lifts that case analysis after routing and stops if any pin on the
new cells' nets breaks a slew or capacitance limit. Run 020's tree, run again through the new
stage from a copy of the script, stopped there as it must::

    ECO: limit broken at eco_test_mode_buf_1/A: eco_test_mode_buf_1/A   320.00  325.87   -5.87 (VIOLATED)
    Error: scan_capture.tcl, 384 1 pins of the ECO's nets break a slew or capacitance limit

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Worst slew on the tree (SS)
   * - 020
     - INVx3 driving buffers at x = 60 and 200 um
     - 334 ps at the far buffer (sign-off), over the 320 ps limit
   * - 021
     - INVx8 driving a trunk to buffers at x = 45, 105, 165 and 225 um
     - 298 ps at the far buffer (``signoff run --only electrical,frozen``), the worst pin of the design
   * - 022
     - INVx4 driving a chain of those four buffers, each feeding its quarter's gates and the next
     - under 228 ps: the worst pin of the design is again the 1.0 cell that it was in 1.0 (``load_slew4731/Y``, 227.9 ps)

A wire across the die is slow whatever drives it, so run 022 keeps every segment near 60 um.
Both runs added 29 cells (24 gates, the inverter, four buffers) and routed 54 nets again, and
left every 1.0 cell as it was. Their loop and new-gate figures stay within 3 ps of run 020's:
the 12 loops' setup at SS is 190.1 ps worst (count pair 0, 190.1 before the ECO) and 198.7 ps in
bank 7 (210.3 before), and the new gates' hold at FF 85.9 ps worst (bank 4's forward gate), in
run 022. Run 022's DEF has sha256 5241e981 and its netlist b7b77367. Sign-off's frozen check on it
(``signoff run --only electrical,frozen``) counts 29 cells added, none moved, removed or
resized, and 58 nets rerouted, and its electrical check passes in every mode and corner.

Record
------

``--record`` wrote the run's 16 main figures to ``runs/signoff.csv``. The tree changes none of
them by more than a few cells' area, so later runs are compared with these.
