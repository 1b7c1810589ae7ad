034 Release 1.4: the metal-only ECO for MIN_COUNT on 1.3's routed layout
=========================================================================

Sizing from 1.3's netlist
-------------------------
The ECO was sized from release 1.3's routed netlist (DEF ``c6570607``) before the stage was
written, and its cells were reserved by name in ``eco/min_count_connections.csv``.

Each engine's zero test is a tree of AND gates over the complements (QN) of the 21 divisor
flops, which feeds the ``update`` flop's input cell. Bits 0 and 1 enter it in one place in every
engine, so no new 19-input OR is needed:

======  ========================  ==============================================================
engine  cell                      where bits 0 and 1 enter
======  ========================  ==============================================================
0       ``_080900_`` (AND4x1)     input D, from ``_080899_`` (AND2 of the two QN)
1       ``_094062_`` (AND5x1)     inputs D and E, the two QN directly
2       ``_101950_`` (AND5x1)     inputs D and E, the two QN directly
3       ``_094796_`` (AND5x1)     inputs D and E, the two QN directly
======  ========================  ==============================================================

With ``m`` for the run copy of MIN_COUNT as the engines read it, the low bits' term
``QN0 & QN1`` becomes ``m | (QN0 & QN1)``, so the tree gives ``C[20:2] == 0`` while ``m`` is 1
and ``C == 0`` otherwise. In engines 1 to 3 both AND5 inputs take that one net. Per engine this
is two spare NAND2 (``NAND2(~m, NAND2(QN0, QN1))``), and in engine 0 an inverter on the existing
AND2's output and one NAND2, so the divisor flops of engine 0 gain no load at all and those of
engines 1 to 3 trade an AND5 input for a NAND2 input.

The register and its run copy take the two spare flops (``DFFHQNx1``, QN alone), each storing
the true value:

- ``u_config.min_count``: ``D = ~rst & (we ? data[1] : q)``, one inverter on the flop's QN, one
  AOI22 (the write enable, its complement and the copy of lane 0's ``config_data[1]`` that a
  buffer takes to the configuration registers are nets of 1.3) and one NOR2 with the synchronized
  core reset.
- ``u_tracker.run_min_count``: ``D = start ? min_count : q``, one AOI22 on the tracker start and
  its complement, which ``run_enable`` already reads.
- ``m = run_min_count & ~test_mode``: one NOR2 on a leaf of the ``test_mode`` tree and one
  inverter, which drives the four engines.

Cells by island, each within 10 um (Manhattan) of the cells of 1.3 that it reads or drives, the
run copy within 17 um, and the inverter that drives the four engines in the middle of the
tracker:

============  =================================  ======================================
island        cells                              function
============  =================================  ======================================
``c06_r1``    DFFHQNx1, AOI22x1, INVx2, NOR2x1   MIN_COUNT register (by ``u_config``)
``c06_r2``    DFFHQNx1, AOI22x1                  run copy (by ``run_enable``)
``c06_r3``    NOR2x1, INVx2                      test-mode gate, driver to the engines
``c02_r4``    INVx2, NAND2x1                     engine 0's zero test
``c04_r4``    NAND2x1, NAND2x1                   engine 1's zero test
``c07_r4``    NAND2x1, NAND2x1                   engine 2's zero test
``c09_r4``    NAND2x1, NAND2x1                   engine 3's zero test
============  =================================  ======================================

16 spare cells (2 flops and 14 gates) and 54 pin connections, 8 of them on cells of 1.3 (the
zero-test inputs). This is under the plan's 20 to 40 gates because the trees already hold the
low bits' term, and every island holds what it is given, so no threshold was needed and no cell
is added. Both flops are sinks of the ``core_clk`` tree already (leaves ``clknet_leaf_167`` and
``clknet_leaf_155``), so the tree does not change.

A first cut read the complement of ``config_data[1]`` at its flop's QN instead (``_012380_``).
That flop stands in lane 0's reader, 116 um west of island ``c06_r1``, so the ECO's first layout
(DEF ``769c4205``) broke the slew limit on that net at SS in all three modes, the one failure of
its sign-off (``electrical``, 0.353 ns at ``spare_c06_r1_aoi22_7/A2`` against 0.32 ns, and
0.348 ns at the net's own loads). The table now takes the true bit from ``net1810``, the buffered
copy that ends 5 um from the island, and moves the inverter from the AOI22's output to the
flop's QN, so the cells are the same 16.

The ECO stage
-------------
``make -f flow/flow.mk metal-eco LAYOUT_CPUS=0-7 LAYOUT_THREADS=8`` on the rebuilt 1.3 database
(commit 08e02ad for the stage, the corrected table of commit 435cfec), 10 minutes with the
reports and the GDS::

    ECO: 54 pins connected, 37 nets touched
    ECO: 455784 instances, none added, removed, resized, moved or turned
    eco_netlist: PASS, the ECO netlist is the start netlist with the table applied

The incremental route left no violation (empty ``drc.rpt``). Final DEF sha256
``23224024b330e3d99acb56eecdb805fd00ac02cdf4098cf7ae058d8b276c7e09``. The stage times the touched
nets in every scene at the layout's core period (0.833 ns), first on global routes and then on
the routed wires, in ps:

=====================================  ==============  ==============
worst path through a touched net       global route    routed
=====================================  ==============  ==============
setup, func SS (``_019876_``, engine   +21.6           +25.2
3's divisor bit 0)
hold, func FF and shift/capture FF     +23.9           +23.7
(``_020048_``, engine 2's bit 0)
hold, func SS and shift/capture SS     +59.9           +59.5
=====================================  ==============  ==============

The design's worst figures did not move in the flow's timer: slow setup +22.5, fast hold +10.65,
shift and capture hold +9.13 (SS) and +9.78 (FF), as at 1.3's final stage.

Sign-off
--------
Whole sign-offs in this work tree, each with ``--record`` (recorded in commit c87fbdd):

- ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: antenna, levels, record`` (44 minutes)
- ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: antenna, levels, record``

``frozen`` passes 7 of 7 against 1.3's routed DEF (base layers, placement, clock tree, ports, pins,
pin order, outline) with 37 nets rerouted, and the goals of zero cells added, removed, moved and
resized hold. ``equiv`` proves the ECO netlist equal to the synthesis of 1.4's RTL, and ``rtl``
compares it with 1.4's RTL (155 of 64,397 points rest on random cycles, the tracker engines'
sums, as in 1.3).

======================================  =================  =================  =================
figure                                  1.3 (run 032)      1.4 at 1.0625 GHz  1.4 at 1.2 GHz
======================================  =================  =================  =================
setup, worst (func SS)                  +33.4 ps both      +33.4 ps           +29.0 ps
hold, func FF / shift FF / capture FF   +10.5 ps           +10.5 ps           +10.5 ps
hold, worst (shift and capture SS)      +9.4 ps            +9.5 ps            +9.5 ps
IR drop VDD / VSS *est.*                2.30/2.20% (spec)  2.30% / 2.20%      2.52% / 2.44%
                                        2.52/2.44% (grade)
power on the workload, TT *est.*        115.0 / 125.5 mW   115.0 mW           125.5 mW
throughput per 1,000 core cycles        3,200 / 2,833      3,200              2,833
cells after routing, SLVT share         73,404, 8.29%      73,404, 8.29%      the same layout
registers                               20,858             20,860             the same
clock-pin slew at TT                    37.5 ps            37.5 ps            37.5 ps
coverage, lines / branches              99.1% / 99.1%      99.1% / 99.1%      99.1% / 99.1%
mutants, all / control                  28/30, 17/20       28/30, 17/20       28/30, 17/20
======================================  =================  =================  =================

In the 1.2 GHz grade the worst setup path is now engine 3's divisor bit 0 (``_019876_``) into its
y divider's remainder, at +29.0 ps: the bit's net trades an AND5 input for a NAND2 input 8 um
away and was routed again. At 1.0625 GHz the worst path stays lane 0's FIFO word into
``drop_backlog`` (+33.4 ps).

Own checks on the ECO layout (``build/layout_1.4``):

=====================================  ===========================================================
check                                  result
=====================================  ===========================================================
``make checks``                        9 passed, 0 failed: core_clk 316.2 / 34.2 ps (SS), dsp_clk
                                       127.9 / 1.8 ps, lane 3's capture insertion 114.6 ps, Gray
                                       427.0 / 94.0 ps, SLVT 8.29%, outline and pins as 1.1's LEF,
                                       scan shift and four-state run with 662 unused spares left out
                                       and 16 kept, views in a parent (3,896 figures, worst 0.798
                                       ps), and ``eco-equiv-1.3`` (21,220 registers paired)
``make checks-bad``                    17 passed, 0 failed, each on its bad input
``make test-mode-checks``              10 passed, 0 failed
test-net limit check                   220.9 ps at SS against 320 ps
lane capture table                     every figure as in 1.3; ``doc/lane_capture.rst`` unchanged
=====================================  ===========================================================

Clean clone of the release commit
---------------------------------
A clean clone of c87fbdd with an empty build folder (under ``/var/cache``), ``make signoff``,
112 minutes, exit 0:

- release 1.3's RTL from ``rtl/`` and the reversed patch, its synthesis and layout, final DEF
  ``c6570607`` (exact), then the ECO, final DEF ``23224024`` (exact);
- ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: lock, antenna, levels``
- ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: lock, antenna, levels``
- own checks 9 passed, 0 failed; test-mode checks 10 passed, 0 failed.

``lock`` is not applicable there because that clone stands outside the folder where sign-off finds
the locked files; it passed 3 of 3 in both whole sign-offs of this work tree. ``rebuilt`` passed 13
of 13 in each configuration, so the views of the clean build equal ``handoff/1.4``, and ``frozen``
7 of 7. CI (``.ci/run`` with an empty HOME, another clean clone of c87fbdd) passed 12 of 12 steps
in about 13 minutes.

The ``--release`` runs of both configurations, on this clone moved beside the locked files, are
run 035: SIGNOFF PASS in both grades.
