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
