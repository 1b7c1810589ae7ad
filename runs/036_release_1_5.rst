036 Release 1.5: two RTL mends on a new layout
===============================================

Cause and fix
-------------
Two cases that the interface note makes legal lost or corrupted data on 1.4's RTL (commit
6e3b57c):

- A ``WINDOW`` write by an off or discarding lane 0 while lanes 1 to 7 stood at a frame barrier
  gave a torn position word: the written centre with the filtered position from before the write.
  The tracker engines take a written centre into their position ring only at the spot's next
  update, and the flush read the ring for the position but the window table for the centre.
- Lane 0 read a configuration word only every fourth core cycle, because ``lane_reader`` held
  every pop for three cycles after a configuration word, the next one included. Four writes and
  a photon on consecutive lane clocks then overflowed the lane FIFO.

Commit e0b7cdb mends both: the tracker exports each spot's pending reset and the flush reads 128
times the centre where one is set, and only a photon or a marker waits out the three cycles after
a configuration word. The plan ("Release 1.5") gives why the mend is a new layout rather than a
metal-only ECO on 1.4: the position mend is about 93 two-way selects and 64 new wires, 246 cells
at synthesis.

Runs ``flushwrite`` and ``configrate`` (commits 3b5da48 and 9c551a3) fail on 6e3b57c's RTL and pass
on e0b7cdb's:

==========  ===================================  ==================================================
period      ``flushwrite``                       ``configrate``
==========  ===================================  ==================================================
0.941 ns    82 position words wrong              261 of 320 writes executed, control-loss flag
                                                 set, 75 of 80 photons dropped
0.833 ns    89 position words wrong              292 of 320 writes executed, flag set, 71 dropped
e0b7cdb     pass at both periods and at          pass at both periods and at depths 4, 8 and 16
            depths 4, 8 and 16
==========  ===================================  ==================================================

A sample line of each on 6e3b57c at 0.941 ns::

    frame 2 word 1026 (position of spot 1): expected 0101321219000900 seen 0101321218200800
    frame 1 word 1089 (trailer 0): expected f100014000000001 seen f104010500000001

``make -f tb/bench.mk bench-checks`` passes 14 of 14, ``bench-1200mhz`` 15 of 15 and
``bench-depths`` 15 of 15 at depths 8 and 16. Both runs are extra benches of both configurations,
since each design JSON already holds sign-off's bound of twelve runs. One drawn mutant falls on the
new lines (mutant 10, ``frame_flush.sv:198``, the select of a pending centre), and only
``flushwrite`` catches it, so the design JSON's own runs catch 27 of 30, which is what binds at a
release (bar 26).

Layout
------
``make synth`` and ``make -f flow/flow.mk final LAYOUT_CPUS=0-7 LAYOUT_THREADS=8`` at commit 558d016,
9.5 minutes from the floorplan to GDS. Synthesis gives 63,062 cells, SRAMs not counted, and 20,860
registers (1.4's RTL: 62,816). The flow's timer, at 0.833 ns in ``func``, in ps, beside release 1.3's
run 032:

==========================  ======================  ======================
figure                      run 036 (1.5)           run 032 (1.3)
==========================  ======================  ======================
placement, worst / total    -31.1 / -264.1          -59.2 / -335.7
clock tree, after repair    +5.0, total 0           +1.3, total 0
global route                -11.1 (slow setup),     0 edges short
                            0 edges short
detailed route              0 violations            0 violations
final, slow setup           +20.1                   +22.5
final, fast hold            +10.8                   +10.7
shift and capture, hold     +8.8 (shift FF)         +9.1 (SS)
cell area                   16,760 um2              16,751 um2
hold buffers                3,305 inserted by the   3,091 in the final
                            tree and route stages   database
==========================  ======================  ======================

Final DEF sha256 ``509a9d5abc85e3cbfa6b75ac69fe9cad0fb7a42ca4aeb80d1bab8b88ec593518``. The
outline, pins and pin order are 1.1's, and the views' LEF is byte for byte 1.1's. All 678 spare
cells (55 islands and 9 single flops) are placed again and unused. No setting of the flow changed.

Sign-off
--------
Whole sign-offs in this work tree, each with ``--record``, 8 to 12 cores (``-j 12``), one at a time
(recorded in commit 0399529):

- ``SIGNOFF PASS saharsa_mpr: 30 passed; not applicable: frozen, antenna, levels, record`` (19 minutes)
- ``SIGNOFF PASS saharsa_mpr_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record`` (20 minutes)

``frozen`` is not applicable, since a new layout freezes nothing, and the goals of zero cells
added, removed, moved and resized are gone with it. ``bench`` passed 25 of 25 items in each grade,
the extra runs included. A first start of the specification's run was stopped after 8 minutes,
because the case files of the new runs were written again while it ran; only the second start
counts.

======================================  =================  =================  =================
figure                                  1.4 (run 034)      1.5 at 1.0625 GHz  1.5 at 1.2 GHz
======================================  =================  =================  =================
setup, worst (func SS)                  +33.4 / +29.0 ps   +30.3 ps           +30.3 ps
hold, func FF / shift FF / capture FF   +10.5 ps           +10.5 ps           +10.5 ps
hold, shift and capture SS              +9.5 ps            +18.8 ps           +18.8 ps
setup, shift and capture SS             +337.4 ps          +372.1 ps          +372.1 ps
IR drop VDD / VSS *est.*                2.30/2.20% spec,   2.32% / 2.30%      2.54% / 2.55%
                                        2.52/2.44% grade
power on the workload, TT *est.*        115.0 / 125.5 mW   114.8 mW           125.3 mW
throughput per 1,000 core cycles        3,200 / 2,833      3,200              2,833
cells after routing, SLVT share         73,404, 8.29%      73,759, 9.56%      the same layout
clock-pin slew at TT                    37.5 ps            31.6 ps            31.6 ps
coverage, lines / branches              99.1% / 99.1%      99.1% / 99.1%      99.1% / 99.1%
mutants, all / control                  28/30, 17/20       28/30, 17/20       28/30, 17/20
======================================  =================  =================  =================

The worst setup path in both grades is lane 1's FIFO word into ``photon_bin[0]``, a crossing that
its 600 ps bound times whatever the core period. The worst hold path is a tracker divider's
remainder bit into the next bit's scan input at FF, in every mode. Lines from the report::

    setup/func/SS  0.030259 ns (at least 0), g_lane[1].u_lane.u_fifo.g_row[10].entry[15]$_DFF_P_/QN to g_lane[1].u_lane.u_reader.photon_bin[0]$_DFF_P_/D
    hold/func/FF   0.010519 ns (at least 0), u_tracker.g_engine[0].u_engine.u_y_divider.remainder[2]$_DFF_P_/QN to u_tracker.g_engine[0].u_engine.u_y_divider.remainder[3]$_DFF_P_/SI
    drop/VDD       2.5366 % (at most 3), 17.8 mV at g_bank[3].u_bank.u_sram.u_macro (106.78, 90.384)

Own checks
----------
=====================================  ===========================================================
check                                  result
=====================================  ===========================================================
``make checks``                        8 passed, 0 failed: core_clk 310.6 / 33.7 ps (SS), dsp_clk
                                       132.3 / 1.2 ps, lane 4's capture insertion 115.2 ps, Gray
                                       389.7 / 56.9 ps, SLVT 9.56%, outline and pins as 1.1's LEF,
                                       scan shift and four-state run with all 678 spares left out,
                                       views in a parent (3,896 figures, worst 0.917 ps)
``make checks-bad``                    16 passed, 0 failed, each on its bad input
``make test-mode-checks``              10 passed, 0 failed
test-net limit check                   300.8 ps at SS against 320 ps (``rebuffer6660/A``)
lane capture table                     written again from DEF ``509a9d5a`` (``make lane-table``)
hold buffers by mode                   3,302 in 1,740 chains; 834 needed in all three modes, 595 in
                                       shift and capture, 3 in func and shift, 10 in shift only
=====================================  ===========================================================

The spare-read bad inputs were first built from a used spare with an unused twin, and 1.5 uses
none, so five checks failed without their finding. The bad input now moves a reader of a kept
cell's output onto an unused spare of that cell's master (commit 0945a88), and all five stop on it.

``drop_backlog``'s hold buffers: 189 in chains on 87 of its D pins. Without them hold is -12.8 ps
in shift and capture at FF and +5.6 ps in func at FF (the flow's timer, estimated wires), so they
stay, as on 1.3's layout.

Not run or open
---------------
The extra runs are not part of sign-off's ``bench`` check or of a release run. ``flushwrite``
writes no window between 500 and 750 lane clocks after a frame end and none during the tracker run
to a spot with counts.
