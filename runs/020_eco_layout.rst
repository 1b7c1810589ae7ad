020 Release 1.1 ECO layout
==========================

The ECO stage of release 1.1 (``make eco-layout``, ``eco/scan_capture.tcl`` of commit 2cb42e8) on
the routed 1.0 database of run 017 (DEF sha256 9fe0f577). It adds one AND2 on each of the 12
forward-select nets and on each of the 12 flush and tracker clock-gate enables, and an inverter
and two buffers for ``test_mode``. The stage took 75 s on 6 threads alone and 4 minutes beside
other runs. Its DEF has sha256 e35a3252 and its netlist 6156d9a6.

A first try stopped at sign-off's netlist reader, because each enable gate and its output net
had the same name (``eco_g_bank_0__u_bank_enable``), which the reader refuses. The cells and nets
now take short names of their own (``eco_bank0_enable``, net ``eco_bank0_enable_gated``).

What was added and routed
-------------------------

The legalizer moved the new cells by 2.1 um at most from where the stage put them (beside the
forward register's loads, or on the clock gate). Repair with every 1.0 cell and net held found
nothing to mend. 52 nets were routed again: the 12 forward outputs and 12 enables of 1.0, the
``test_mode`` port buffer's net, and the 27 new nets. The detailed route started with 7
violations and ended with none, and the antenna check found none::

    ECO: 27 cells added, no 1.0 cell moved, resized or removed
    ECO: 52 nets routed again
    [INFO ANT-0002] Found 0 net violations.

Sign-off's frozen check on this layout (``signoff run signoff/saharsa_mpr_eco.toml --only
frozen``) kept ports, pins, pin order, outline, placement and clock tree, with no exception::

    PASS  frozen       6 of 6 items passed, 313 s
    figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=55

It counts 55 nets rerouted, three more than the stage, because the router also moved wires of
three neighbouring nets to make way. One of them drives ``scan_out[4]``, whose pin capacitance
in the Liberty views rose from 34.56 to 35.38 fF, so release 1.1 has views of its own in
``handoff/1.1``.

Setup and hold before and after
-------------------------------

The flow's timer, functional mode, extracted wires, in ps. "Loop" is the worst setup into the
unit's written-count register and "forward" the worst through the forward register's output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Loop, before / after (SS)
     - Forward, before / after (SS)
     - Gate enable, before / after (SS)
     - New gates' hold (FF)
   * - bank 0
     - 226.1 / 226.6
     - 281.3 / 263.4
     - 438.6 / 402.2
     - 90.7, 180.2
   * - bank 1
     - 221.5 / 221.2
     - 255.3 / 230.4
     - 453.2 / 410.7
     - 111.3, 180.5
   * - bank 2
     - 220.6 / 218.6
     - 230.2 / 218.6
     - 491.8 / 458.7
     - 109.4, 159.8
   * - bank 3
     - 210.2 / 210.8
     - 252.6 / 233.3
     - 611.7 / 584.8
     - 101.6, 105.5
   * - bank 4
     - 237.1 / 237.0
     - 272.2 / 248.7
     - 621.3 / 591.5
     - 85.9, 103.4
   * - bank 5
     - 242.3 / 237.7
     - 242.3 / 237.7
     - 614.4 / 583.5
     - 95.9, 104.2
   * - bank 6
     - 226.9 / 225.5
     - 230.4 / 225.5
     - 576.0 / 550.9
     - 107.7, 119.3
   * - bank 7
     - 210.3 / 199.0
     - 210.3 / 199.0
     - 612.4 / 579.3
     - 105.3, 116.3
   * - count pair 0
     - 190.1 / 190.3
     - 262.8 / 238.4
     - 564.4 / 535.9
     - 92.3, 124.7
   * - count pair 1
     - 220.5 / 221.8
     - 259.0 / 243.4
     - 588.1 / 556.9
     - 117.8, 108.8
   * - count pair 2
     - 252.0 / 251.9
     - 265.1 / 255.8
     - 596.0 / 565.3
     - 87.8, 114.2
   * - count pair 3
     - 277.3 / 277.2
     - 309.6 / 292.9
     - 598.8 / 572.6
     - 103.6, 118.1

The hold column gives the forward gate, then the enable gate. The ``test_mode`` inverter and
buffers carry a constant in both modes and have no timed path. The gate costs the forward path
10 to 25 ps and the enable 27 to 43 ps. No loop lost more than 11.3 ps (bank 7), and the worst
loop stays count pair 0 at +190 ps, which the SRAM read limits, not the forward select. Over the
whole design the flow's figures did not move: setup at SS +15.77 ps and hold at FF +13.00 ps in
functional mode, shift hold +13.00 ps at FF, before and after.

The own checks of 1.0 passed on this layout (``make eco-checks``, 7 of 7): core_clk 328.9 /
44.0 ps at SS (328.3 / 43.5 in 1.0), dsp_clk 128.1 / 1.4 ps, the lane table equal to 1.0's in
every figure, Gray pointers 458.1 ps delay and 106.6 ps spread worst, as in 1.0, SLVT 4.08%, utilization 53.11%, scan shift
and four-state reset passed, and the views in a parent 1,648 figures within 0.885 ps.

Sign-off's whole run on this layout failed one item, the slew at the far ``test_mode`` buffer,
and run 021 records the cause and the tree that replaced it.
