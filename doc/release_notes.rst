Saharsa-MPR release notes
=========================

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4, each in a case that the interface note makes legal, and lays the block out again from its RTL on the outline, pins and pin order of 1.1. A ``WINDOW`` write by an off or discarding lane 0 during a frame barrier could give a position word with the written centre and the position from before the write. Lane 0 read a configuration word only every fourth core cycle, so a burst of four writes with a photon behind it overflowed the lane FIFO. The plan ("Release 1.5") gives the mends and why they take a new layout rather than a metal-only ECO.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - 1403f94
   * - RTL
     - ``rtl/`` at commit e0b7cdb, 63,062 cells at synthesis (SRAMs not counted)
   * - Layout
     - run 036, final DEF sha256 ``509a9d5abc85e3cbfa6b75ac69fe9cad0fb7a42ca4aeb80d1bab8b88ec593518``
   * - Whole sign-offs on that layout, last lines
     - ``SIGNOFF PASS saharsa_mpr: 30 passed; not applicable: frozen, antenna, levels, record`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record`` (run 036, each with ``--record``)
   * - Project's checks (``make checks``, ``make checks-bad``)
     - 8 passed and 16 passed, 0 failed (run 036)
   * - Test-mode checks (``make test-mode-checks``)
     - 10 passed, 0 failed (run 036)
   * - ``make signoff`` on a clean clone of the release commit with an empty build folder
     - exact rebuild of the layout by ``make synth``, ``make -f flow/flow.mk final`` and ``make views`` (DEF ``509a9d5a``, 10.5 minutes), own checks 8 of 8 and test-mode checks 10 of 10 there; the plain whole sign-offs were not run again on the clone, since the release runs make every check that they make (run 037)
   * - ``signoff run ... --release`` of both configurations on that clone, last lines
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` (64 minutes) and ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels`` (112 minutes), each with ``lock`` 3 of 3, ``rebuilt`` 13 of 13, ``record`` 18 of 18 and all eight planted faults caught; the extra runs are not part of a release run, so its mutants check reads 27 of 30 (run 037)
   * - Items in ``tb/pending``
     - none

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - What it is
     - Where it is checked
   * - position word after a ``WINDOW`` write
     - each tracker engine gives the flush its spots' pending resets (64 bits), and the flush reads 128 times the written centre as the position of a spot whose write has not reached the tracker's update
     - the ``flushwrite`` run in both grades: 82 (0.941 ns) and 89 (0.833 ns) position words wrong on 1.4's RTL, none on 1.5's
   * - lane 0's configuration read rate
     - configuration and reserved words are read at one a cycle; only a photon or a marker waits three cycles after a configuration word
     - the ``configrate`` run in both grades: on 1.4's RTL 261 (0.941 ns) and 292 (0.833 ns) of 320 writes executed, the control-loss flag set and over 70 of 80 photons dropped; on 1.5's every write executed, no flag, no drop
   * - layout
     - a new layout with the flow and settings of 1.3, against the 1.2 GHz grade's core period; every mask changes, and the abstract is 1.1's byte for byte
     - both grades' whole sign-offs; the own outline and pin check against 1.1's LEF

Figures
~~~~~~~

From the sign-offs and own checks of run 036. SRAM paths and power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5 at 1.0625 GHz
     - 1.5 at 1.2 GHz
   * - setup, worst: func SS / shift SS / capture SS
     - +33.4 (1.0625 GHz), +29.0 (1.2 GHz) / +337.4 / +337.4 ps
     - +30.3 (lane 1's FIFO word into ``photon_bin``, a crossing timed by its 600 ps bound) / +372.1 / +372.1 ps
     - the same
   * - hold, worst: func FF / shift FF / capture FF
     - +10.5 / +10.5 / +10.5 ps
     - +10.5 / +10.5 / +10.5 ps
     - the same
   * - hold, shift and capture SS
     - +9.5 ps
     - +18.8 ps
     - the same
   * - throughput on the workload
     - 3,200 / 2,833
     - 3,200
     - 2,833 (goal 2,830)
   * - power on the workload, TT
     - 115.0 / 125.5 mW
     - 114.8 mW
     - 125.3 mW
   * - IR drop, VDD / VSS
     - 2.30% / 2.20%, 2.52% / 2.44%
     - 2.32% / 2.30%
     - 2.54% / 2.55%
   * - cells after routing / SLVT share / registers
     - 73,404 / 8.29% / 20,860
     - 73,759 / 9.56% / 20,860
     - the same layout
   * - core_clk insertion / skew, SS
     - 316.2 / 34.2 ps
     - 310.6 / 33.7 ps
     - the same layout
   * - lane capture insertion (worst lane) / Gray pointer delay, SS
     - 114.6 / 427.0 ps
     - 115.2 / 389.7 ps
     - the same layout
   * - ``test_mode`` and ``scan_en`` net slew, SS (limit 320 ps)
     - 220.9 ps
     - 300.8 ps
     - the same layout

Views
~~~~~

``make views`` writes the views of the final layout, and ``make handoff`` copies them into ``handoff/1.5``, where both configurations' ``rebuilt`` entries compare them.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/1.5``
     - sha256
   * - abstract (equal to 1.1's to 1.4's)
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - timing, functional, SS (both grades)
     - ``lib/saharsa_mpr_slow.lib``
     - ``6e620070218c74870c6262552c9d124c90f2c07fe06d05f6eda523bada54019e``
   * - timing, functional, TT (both grades)
     - ``lib/saharsa_mpr_typical.lib``
     - ``df702c889765cf704d11817ea3b2b790b98837a4fb7c197a6cae0a89f7d629ca``
   * - timing, functional, FF (both grades)
     - ``lib/saharsa_mpr_fast.lib``
     - ``2603d239bb0e51a9728a812f4e9acabc5721b68f82f40385f828345120d3df0d``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``b7abfbe428107a2196a92e01ca6898611695c522ba6a886e6172750279dfb15c``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``7b7fd42e7f29cc5d1ec5eef933959b15c262a1866e9df0f21df16f48f6bc7e39``
   * - timing, capture, SS
     - ``lib/saharsa_mpr_capture_slow.lib``
     - ``2ea23921d61c83567cb81624dbc6f0efe5a6acc284b4d50aa219354dcbf00f45``
   * - timing, capture, FF
     - ``lib/saharsa_mpr_capture_fast.lib``
     - ``5c036f72acc7b48fdd4383d78bd259c046b88a1f167b6b777105dc29e774fe5b``
   * - constraints, functional mode at 1.0625 GHz, standalone
     - ``sdc/saharsa_mpr.func.sdc``
     - ``0c3aaf876149462201c564322ddff36e1e6d69a7c6755b8d36a2bb7a0049a965``
   * - constraints, functional mode at 1.2 GHz, standalone
     - ``sdc/saharsa_mpr.func_1200mhz.sdc``
     - ``03936c5643fa8350fc271473907f9f2cdd155ba4e66cb9387652b7147d461dd5``
   * - constraints, shift mode, standalone
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``67130c4788d1b955126155387305f4fcc02534325d7d3f93ca298d51cfdce5ae``
   * - constraints, capture mode, standalone
     - ``sdc/saharsa_mpr.capture.sdc``
     - ``5609141e341090e9ad34347ca818754022034852f76de032bb86e9b29568fa0e``
   * - spare-cell table, none used
     - ``spare_cells.csv``
     - ``2e16218193bb7cb48b905a8b8c2671f11c150b4c77b3e28e2b11c0bff8d7111d``

The GDS, netlists and SPEF of the layout are written by ``make views`` and not committed. Every mask of the GDS differs from 1.4's.

Known limitations
~~~~~~~~~~~~~~~~~

- ``flushwrite`` and ``configrate`` in both grades and the 1.2 GHz grade's ``mincount`` are extra benches, because each design JSON has sign-off's bound of twelve runs; sign-off's ``bench`` check does not run them, and a release leaves them out. Mutant 10 (the flush's select of a pending centre) falls to ``flushwrite`` alone.
- ``flushwrite`` writes no window between 500 and 750 lane clocks after a frame end, where the flush's read of the spot races the write, and none during the tracker run to a spot with counts.
- ``MIN_COUNT``'s run copy reads 0 in test mode, so scan does not test its path into the engines.
- Hold is the thinnest margin: +10.5 ps at FF in every mode. The ``test_mode`` and ``scan_en`` nets meet their slew limit with 19 ps to spare at SS.
- The limitations of 1.3 on capture (review finding E5), mutant survivors 29 and 104, and the SRAM's typical-only view stand.

Release 1.4
-----------

Release 1.4 adds ``MIN_COUNT``, bit 1 of ``TRACKER_ENABLE`` (0x083, reset 0): while it is 1, a spot is updated only when its subframe count is at least 4, so a single dark count no longer moves a window. It is a metal-only ECO on release 1.3's routed layout. Spare cells placed in 1.2 and 1.3 are connected and the touched nets routed again, and no cell is added, removed, moved or resized, fill and taps included. Only metal and via masks change from 1.3. With the bit at its reset value the block behaves as 1.3. The plan ("Release 1.4") gives the reason and the sizing, and review rows M1 to M5 the findings.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - c87fbdd
   * - RTL
     - ``rtl/`` of 1.4 (commit 33f957a); ``eco/min_count.patch`` taken out again gives 1.3's RTL, whose synthesis is byte for byte 1.3's (63,029 cells)
   * - Layout
     - release 1.3's layout rebuilt exactly (DEF ``c6570607``) and the ECO of run 034, final DEF sha256 ``23224024b330e3d99acb56eecdb805fd00ac02cdf4098cf7ae058d8b276c7e09``
   * - Whole sign-offs on that layout, last lines
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: antenna, levels, record`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: antenna, levels, record`` (run 034, each with ``--record``)
   * - Project's checks (``make checks``, ``make checks-bad``)
     - 9 passed and 17 passed, 0 failed (run 034)
   * - Test-mode checks (``make test-mode-checks``)
     - 10 passed, 0 failed (run 034)
   * - ``make signoff`` on a clean clone of c87fbdd with an empty build folder
     - exact rebuild of 1.3 (DEF ``c6570607``) and of the ECO (DEF ``23224024``), ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: lock, antenna, levels`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: lock, antenna, levels`` (``lock`` applies only in the project's own folder, where it passed 3 of 3), own checks 9 of 9, test-mode checks 10 of 10, 112 minutes (run 034)
   * - ``signoff run ... --release`` of both configurations on that clone, last lines
     - ``SIGNOFF PASS saharsa_mpr: 32 passed; not applicable: antenna, levels`` (192 minutes) and ``SIGNOFF PASS saharsa_mpr_1200mhz: 32 passed; not applicable: antenna, levels`` (186 minutes), each with ``lock`` 3 of 3, ``frozen`` 7 of 7, ``rebuilt`` 13 of 13 and all eight planted faults caught; the 1.2 GHz grade's ``mincount``, an extra bench, is not part of its release run (run 035)
   * - Items in ``tb/pending``
     - none

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - What it is
     - Where it is checked
   * - ``MIN_COUNT``
     - the register bit with its write and synchronous reset; its run copy, taken at the tracker's start beside bit 0's; each engine's update condition ``tracker_enable & (MIN_COUNT ? C[20:2] != 0 : C != 0)``; the run copy reads 0 while ``test_mode`` is 1
     - the ``mincount`` run in both grades (C = 1 to 3 held and 4 or more moved, the bit cleared again, bit 0 clear, bits 2 to 15 ignored, writes by an off lane 0 during a run acting from the next run); sign-off's ``equiv`` and ``rtl``
   * - the ECO's cells
     - 16 spare cells in 7 islands (2 ``DFFHQNx1``, 2 ``AOI22x1``, 3 ``INVx2``, 2 ``NOR2x1``, 7 ``NAND2x1``), 54 pin connections, 8 of them moving the four engines' zero-test inputs; 37 nets routed again (``eco/min_count_connections.csv``)
     - the ECO stage's own stop on any changed instance; sign-off's ``frozen`` (7 of 7) and the goals of zero cells added, removed, moved and resized
   * - the own checks
     - leave out exactly the unused spares of the 1.4 spare table, accept the two used spare flops as plain flops by name, and stop on a kept cell that reads an unused spare
     - ``make checks-bad`` and ``make test-mode-checks``, with a renamed spare flop and a cell on an unused spare's output as bad inputs
   * - nothing changes at the bit's reset value
     - the ECO netlist with the run copy's flop taken out and its QN net at 1 is equivalent to 1.3's routed netlist in every mode
     - ``make eco-equiv-1.3`` (21,220 registers paired) and ``make eco-equiv-1.3-bad``

Figures
~~~~~~~

From the sign-offs and own checks of run 034. SRAM paths and power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4 at 1.0625 GHz
     - 1.4 at 1.2 GHz
   * - setup, worst: func SS / shift SS / capture SS
     - +33.4 / +337.4 / +337.4 ps
     - +33.4 / +337.4 / +337.4 ps
     - +29.0 (engine 3's divisor bit 0 into its y divider) / +337.4 / +337.4 ps
   * - hold, worst: func FF / shift FF / capture FF
     - +10.5 / +10.5 / +10.5 ps
     - +10.5 / +10.5 / +10.5 ps
     - the same
   * - hold, worst of all: shift and capture SS
     - +9.4 ps
     - +9.5 ps
     - the same
   * - throughput on the workload
     - 3,200 / 2,833
     - 3,200
     - 2,833 (goal 2,830)
   * - power on the workload, TT
     - 115.0 / 125.5 mW
     - 115.0 mW
     - 125.5 mW
   * - IR drop, VDD / VSS
     - 2.30% / 2.20%, 2.52% / 2.44%
     - 2.30% / 2.20%
     - 2.52% / 2.44%
   * - cells after routing / SLVT share / registers
     - 73,404 / 8.29% / 20,858
     - 73,404 / 8.29% / 20,860
     - the same layout
   * - core_clk insertion / skew, SS
     - 316.2 / 34.2 ps
     - 316.2 / 34.2 ps
     - the same layout
   * - lane 3 capture insertion / Gray pointer delay, SS
     - 114.6 / 427.0 ps
     - 114.6 / 427.0 ps
     - the same layout

Views
~~~~~

``make views LAYOUT_DIR=build/layout_1.4`` writes the views of the ECO layout, and ``make handoff`` copies them into ``handoff/1.4``, where both configurations' ``rebuilt`` entries compare them.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/1.4``
     - sha256
   * - abstract (equal to 1.1's, 1.2's and 1.3's)
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - timing, functional, SS (both grades)
     - ``lib/saharsa_mpr_slow.lib``
     - ``5d8b41e98ef26a8d54eae32d7a08c52a57f5946239c460b2651f8d3c61f3d0b6``
   * - timing, functional, TT (both grades)
     - ``lib/saharsa_mpr_typical.lib``
     - ``dc21a1405edd451625f2c36572bc42e01579dd54729145051a03d68204e1f8d3``
   * - timing, functional, FF (both grades)
     - ``lib/saharsa_mpr_fast.lib``
     - ``51ed9a7024d4b024b9fb024a61417cdfca83f36b0c37f9286f3e69c407fab3d3``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``4793d47831c8ed355dc4c9ed73bc3fa7fbea878f14815f955981d8e2d3a1088a``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``53f849c64c5de33e5f84718df36ce74ad789eaca308ca51eb17c645e106591c8``
   * - timing, capture, SS
     - ``lib/saharsa_mpr_capture_slow.lib``
     - ``da4c09208c4f366074132554834dbeb8e8c89e1c9de793a9ee63254adf612074``
   * - timing, capture, FF
     - ``lib/saharsa_mpr_capture_fast.lib``
     - ``07023af0ff35c2b6cf48ec97b77f8aa4717a4802567f3ac5b0622e6235391693``
   * - constraints, functional mode at 1.0625 GHz, standalone
     - ``sdc/saharsa_mpr.func.sdc``
     - ``6b8313e5dd34f6c6fa37f04941055a4287aa3f55a8c74fe7b4aea216ba4f7b96``
   * - constraints, functional mode at 1.2 GHz, standalone
     - ``sdc/saharsa_mpr.func_1200mhz.sdc``
     - ``0ec7344624a5886182e21b81cc0ae33954c61b5a8be1788094cbcc78e5cff0f7``
   * - constraints, shift mode, standalone
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``904349ef6065620e93e31be4766514522d7385d698bfe9cda53ec0186fd1438e``
   * - constraints, capture mode, standalone
     - ``sdc/saharsa_mpr.capture.sdc``
     - ``98e3c2db18e42af761debff696b8f2f94860ccd1719e6bc38bcce730f4c446bc``
   * - spare-cell table, with the net that each used spare drives
     - ``spare_cells.csv``
     - ``fa9d3b2e1d7257c47cdab3fe5e320bbf859a850a435cddbf3f1b63c095b03d2a``

The GDS, netlists and SPEF of the layout are written by ``make views`` and not committed. The GDS differs from 1.3's in metal and via layers alone, which sign-off's ``frozen`` (``base_layers``) judges on the database.

Known limitations
~~~~~~~~~~~~~~~~~

- The two spare flops that hold ``MIN_COUNT`` and its run copy are not scanned, and the bit reads 0 in test mode, so scan does not test its path into the engines.
- In the 1.2 GHz grade the ``mincount`` run is an extra bench of the configuration, because the grade's bench has sign-off's bound of twelve runs; sign-off's ``bench`` check does not run it, and a release leaves it out.
- A write of ``TRACKER_ENABLE`` within a few lane clocks of a barrier can fall on either side of a tracker run's start; the cases keep such writes 10 lane clocks from a barrier (30 from a frame barrier).
- Hold is the thinnest margin: +9.5 ps (shift and capture, SS) and +10.5 ps at FF in every mode.
- The limitations of 1.3 on capture (review finding E5), mutant survivors 29 and 104, and the SRAM's typical-only view stand.

Release 1.3
-----------

Release 1.3 was the tape-out base of both grades, replacing 1.2, until release 1.4. It makes one drop-in macro serve two grades: the specification's core clock of 1.0625 GHz and a faster grade of 1.2 GHz (0.833 ns) at SS. The lane, ``dsp_clk`` and scan clocks do not change. It is release 1.2's RTL and synthesized netlist laid out again, with the flow placing, building the trees, repairing and routing against the grade's functional SDC, and a spare flop of its own on ``dsp_clk`` and on each lane clock. The outline, the pins and their order are those of 1.1 and 1.2, and the block LEF is byte for byte 1.1's. The plan (One layout for two grades; Spare cells) gives the reasons, and review rows G1 to G4 the findings.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - 20c2b96; the commits after it change documents and run records only
   * - RTL and netlist
     - release 1.2's, unchanged (63,029 cells at synthesis, with ``constraints/func.sdc``)
   * - Layout
     - run 032, final DEF sha256 ``c6570607e483ae0237d17d9d3e3aedd02bf192834ee7ccb774da4d2d56e6d5df``
   * - Whole sign-offs on that layout, last lines
     - ``SIGNOFF PASS saharsa_mpr: 30 passed; not applicable: frozen, antenna, levels, record`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record`` (run 032, each with ``--record``, so ``record`` wrote its figures and compared none)
   * - Project's checks (``make checks``)
     - 8 passed, 0 failed (run 032)
   * - Test-mode checks (``make test-mode-checks``)
     - 8 passed, 0 failed (run 032)
   * - ``make signoff`` on a clean clone of 20c2b96 with an empty build folder
     - exact rebuild (final DEF ``c6570607``), ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels``, own checks 8 of 8, test-mode checks 8 of 8, 110 minutes (run 033)
   * - ``signoff run ... --release`` of both configurations on that build
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels``, each with all eight planted faults caught (run 033, side by side, 198 and 214 minutes)
   * - Items in ``tb/pending`` at release
     - none

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - What it is
     - Where it is checked
   * - the layout's functional SDC
     - ``LAYOUT_FUNC_SDC`` in ``flow/flow.mk``: ``constraints/func_1200mhz.sdc``, which differs from ``constraints/func.sdc`` in the core period alone. Synthesis, the views' Liberty and the own checks keep ``func.sdc``
     - both configurations' sign-off; ``check-cells`` (starting utilization 53.12%), ``check-outline-pins``
   * - spare flops on every clock domain
     - one ``DFFHQNx1`` with its ``TIELOx1`` in the histogram port region on ``dsp_clk``, and one in each lane's FIFO region on its lane clock, outside the capture fences (18 cells, 3.0 um2); the 55 islands stay
     - the spare table (``handoff/1.3/spare_cells.csv``: 64 flops, 1 on ``dsp_clk``, 2 or 3 on each lane clock); ``check-lanes`` (lane 3's capture insertion 114.6 ps); the picture marks them
   * - the grade's hand-off
     - a standalone functional SDC for each grade; the parent check times the functional views under both
     - ``check-views`` (3,896 figures, worst 0.799 ps), ``check-view-sdc``; both configurations' ``rebuilt`` (13 of 13)

Figures
~~~~~~~

From the sign-offs and own checks of run 032. SRAM paths and power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 at 1.0625 GHz
     - 1.3 at 1.2 GHz
   * - setup, worst: func SS / shift SS / capture SS
     - +20.5 / +368.6 / +368.6 ps
     - +33.4 / +337.4 / +337.4 ps
     - +33.4 / +337.4 / +337.4 ps (1.2's layout: -75.3 ps, run 030)
   * - hold, worst: func FF / shift FF / capture FF
     - +6.9 / +6.9 / +6.9 ps
     - +10.5 / +10.5 / +10.5 ps
     - the same
   * - hold, worst of all: shift and capture SS
     - +21.3 ps
     - +9.4 ps (``lane_data7[14]`` to its capture flop)
     - the same
   * - throughput on the workload
     - 3,200 per 1,000 cycles
     - 3,200
     - 2,833 (goal 2,830)
   * - power on the workload, TT
     - 114.8 mW
     - 115.0 mW
     - 125.5 mW
   * - IR drop, VDD / VSS
     - 2.36% / 2.16%
     - 2.30% / 2.20%
     - 2.52% / 2.44%
   * - cells after routing / SLVT share
     - 73,438 / 7.1%
     - 73,404 / 8.29%
     - the same layout
   * - core_clk insertion / skew, SS
     - 329.5 / 36.7 ps
     - 316.2 / 34.2 ps
     - the same layout
   * - hold buffers
     - 3,291
     - 3,091
     - the same layout

Views
~~~~~

``make views`` writes 1.2's views and the grade's standalone functional SDC; ``make handoff`` copies them into ``handoff/1.3``, where both configurations' ``rebuilt`` entries compare them. One Liberty set serves both grades, since the block's timing at its pins does not depend on the core period.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/1.3``
     - sha256
   * - abstract (equal to 1.1's and 1.2's)
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - timing, functional, SS (both grades)
     - ``lib/saharsa_mpr_slow.lib``
     - ``0808138ca6b6418a99519129def6b1397b21efcf03134c1bb8ac3aae67207ae0``
   * - timing, functional, TT (both grades)
     - ``lib/saharsa_mpr_typical.lib``
     - ``623899b89842825a2269c5dcae96e7ef4e15dcb9e0826e4fe6709e8f1d2073d9``
   * - timing, functional, FF (both grades)
     - ``lib/saharsa_mpr_fast.lib``
     - ``1852a8c766e6f197e0ec879e6e9514d28134ef70af4cdbac555542f65c6976f3``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``66b355f10810cbed08e9118fee2ea4d03e116bf591feb2f1f58852740b5ff8d3``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``0015217e0a9aaa81762c1c101e7d47eae7246e3d0a1a6be9c6a89651391f52ce``
   * - timing, capture, SS
     - ``lib/saharsa_mpr_capture_slow.lib``
     - ``ac4553252773dfef392b1fb739e1cfc6008ba57353683d703194c40fbe82b9de``
   * - timing, capture, FF
     - ``lib/saharsa_mpr_capture_fast.lib``
     - ``652f8e5b1b37d417f68af1fd5fedb0dedadbd055d9e0f856f9e56b7eb3b75a4f``
   * - constraints, functional mode at 1.0625 GHz, standalone
     - ``sdc/saharsa_mpr.func.sdc``
     - ``f55a67bb3e3dc6d06a0d6dd8c628c516dfbdf6ab0e5fc2ac20be5391c83ef86f``
   * - constraints, functional mode at 1.2 GHz, standalone
     - ``sdc/saharsa_mpr.func_1200mhz.sdc``
     - ``10e1475c1221ad7e5205845376dfecdf7e482658cf700623a2108fd10754bad2``
   * - constraints, shift mode, standalone
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``ded010c10447d56ff2e2d07e72b944c1aad715815645ea45e28af7607339c838``
   * - constraints, capture mode, standalone
     - ``sdc/saharsa_mpr.capture.sdc``
     - ``d5bdf4e9e113788a94de8a3610af1f37408fe55b037b9ae833cafd40476d2bf9``
   * - spare-cell table
     - ``spare_cells.csv``
     - ``14b1b0e1f0ab6f03b638d2beaedbeb14efec7ef149d490df6d6c9f8fe73949c5``

The GDS, netlists and SPEF of the layout are written by ``make views`` and not committed.

Known limitations
~~~~~~~~~~~~~~~~~

- Hold is the thinnest margin: +9.4 ps (shift and capture, SS, a lane input into its capture flop) and +10.5 ps at FF in every mode.
- The 134 hold buffers on ``drop_backlog``'s D pins serve shift and capture at FF (-6.7 ps without them, on the flow's estimated wires) and stay; they lengthen the grade's worst setup path, which meets by 33.4 ps.
- A parent that runs the core at 1.2 GHz keeps the grade's guards (86 lane clocks after a subframe end, 712 after a frame end; interface note, Lane states and barriers).
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (review finding E5).
- Mutant survivors 29 and 104 of sign-off's draw are neither killed nor proved (tb/README.rst).
- The SRAM has a typical view only, so timing through it and its power are estimates. It has no layout.

Release 1.2
-----------

Release 1.2 was the tape-out base until release 1.3: a full rebuild of ``saharsa_mpr`` that a parent can tape out and later mend with a metal-only ECO. Release 1.1 added cells in placed rows, so its tape-out needs new base masks anyway. Release 1.2 makes three changes and nothing else. The test-mode change of 1.1 is in the RTL, capture is a third sign-off mode, and 55 islands of spare cells stand over the core. The outline, the pins and their order are those of 1.0 and 1.1, and the block LEF is byte for byte 1.1's. The plan (Release 1.2) gives the reasons and derivations.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - b4eed37; the commits after it change documents and run records only
   * - RTL
     - 1.0's with 1.1's ``eco/test_mode.patch`` applied in ``rtl/`` (commit 53075dd, the patch applied to 2d9eb64's ``rtl/`` gives an empty diff), 63,029 cells at synthesis
   * - Layout
     - run 026, rebuilt by the release run from an empty build folder (run 027)
   * - Final DEF, sha256
     - ``74d8c8159a26557ffc2aba1050c6d99f101ddb2cf6b7d51678074a5e9504cc87``, equal to run 026's; routed netlist ``fa64b098``
   * - ``make signoff``, whole sign-off, last line
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` (run 027, 83 minutes with the checks)
   * - Project's checks (``make checks``)
     - 8 passed, 0 failed: clocks, lanes, Gray pointers, cells, outline and pins against 1.1's LEF, scan shift, four-state reset, views in a parent (run 027); ``make checks-bad`` 13 of 13 rejected
   * - Test-mode checks (``make test-mode-checks``)
     - 8 passed, 0 failed: the capture run's mutants, the capture simulation and its two bad inputs, the test-mode equivalence and its two bad inputs, the functional comparison's bad input (run 027)
   * - ``signoff run signoff/saharsa_mpr.toml --release``, last line
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels``, with all eight planted faults caught, 90 minutes, on a clean clone rebuilt by ``make signoff`` (run 028; run 027's ended with its session before the verdict)
   * - Items on ``signoff/pending`` at release
     - none

The three changes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - What it is
     - Where it is checked
   * - test-mode change in the RTL
     - ``test_mode`` ports on ``hist_bank`` and ``count_pair``, the forward select forced and the flush and tracker clock-gate enables held while ``test_mode`` is 1, exactly as 1.1's patch
     - sign-off's functional equivalence, the test-mode equivalence, the capture simulation, the bench's capture run and its mutants
   * - capture as a sign-off mode
     - ``constraints/capture.sdc``: ``test_mode`` 1, ``scan_en`` 0, every domain on ``scan_clk`` at 10 ns through its clock mux, the tester's 0 to 4 ns window; the flow times and repairs it with ``func`` and ``shift``
     - sign-off's slack, crossings, electrical and SDC checks in all three modes; capture views in a parent
   * - spare cells
     - 55 islands of 12 regular-Vt cells (2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI22x1, OAI22x1, XOR2x1, BUFx2, DFFHQNx1, TIELOx1) on an 11 x 5 grid, 660 cells, 73.8 um2, farthest cell 18.1 um from an island, none in a lane capture fence
     - the spare table ``handoff/1.2/spare_cells.csv``, the own checks that leave out ``spare_*`` and fail on a renamed spare

Two flow changes came with them. The floorplan takes 1.0's 395 rows and 5,058 sites as fixed values (starting utilization of the new netlist 53.12%). The flow builds trees for ``test_mode`` and for the clock-gate test enables of ``scan_en``, holds them from repair, and after routing checks every pin on both nets with their case analysis lifted (worst 243.1 ps at SS against 320 ps).

Figures
~~~~~~~

From the sign-off of run 026 and the own checks on its layout. SRAM paths and power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup, worst: func SS / shift SS / capture SS
     - +22.4 / +339.4 ps / not a sign-off mode
     - +20.5 / +368.6 / +368.6 ps
   * - hold, worst: func FF / shift FF / capture FF
     - +12.0 / +9.8 ps / not a sign-off mode
     - +6.9 / +6.9 / +6.9 ps (one matcher path, all three modes)
   * - hold of the lane inputs, shift and capture, SS
     - +14.6 ps (shift)
     - +21.3 ps
   * - cells at synthesis / after routing
     - 63,041 / 72,909
     - 63,029 / 73,438 (660 spare)
   * - hold buffers
     - 3,464
     - 3,291
   * - lane 3 insertion (worst lane)
     - 114.9 ps (lane 3)
     - 112.0 ps (lane 6: 114.6 ps)
   * - core_clk insertion / skew, SS
     - 328.5 / 43.7 ps
     - 329.5 / 36.7 ps
   * - SLVT share
     - 4.1%
     - 7.1%
   * - IR drop, VDD
     - 2.30%
     - 2.36%
   * - power on the workload, TT (estimate)
     - 114.5 mW
     - 114.8 mW
   * - die area
     - 30,789 um2
     - 30,789 um2

Proofs and tests
~~~~~~~~~~~~~~~~

Each ran on 1.2's routed netlist and each bad input failed as it must (runs 026 and 027). The bad inputs are copies of 1.2's own netlist made by ``scripts/rewire_test_mode.py``: every ``test_mode`` load except the 20 clock-mux selects (24 loads) moved onto ``scan_en``, or onto the complement of ``test_mode`` for the functional comparison.

.. list-table::
   :header-rows: 1

   * - Proof or test
     - Result
     - Bad input
   * - test-mode equivalence (``test_mode`` 1, ``scan_en`` 0, SRAM pins compared)
     - equivalent, every register paired
     - loads on ``scan_en``: not equivalent (768 points)
   * - functional equivalence (sign-off's ``rtl`` and ``equiv``, and ``make equivalence``)
     - equivalent
     - loads on ``~test_mode``: the project's run not equivalent (784 points, ``make equivalence-bad-test-mode``); sign-off's fault ``test_mode_loads_on_not_test_mode_synth`` caught by ``equiv`` (960 registers' next states differ)
   * - four-state capture simulation, every SRAM read unknown
     - no unknown scan flop after one capture or two more, 660 spares left out
     - loads on ``scan_en``: 960 unknown after one capture; one spare renamed: stops on the flop outside scan
   * - bench capture run, on the RTL and in sign-off's gate simulation
     - passes
     - 9 of 9 mutants of the changed lines (the change removed among them) caught; sign-off's fault ``test_mode_loads_on_scan_en_synth``: the capture run fails in gate simulation of the copy (1,168 errors)
   * - sign-off fault ``test_mode_loads_on_scan_en``
     - caught (``capture_sim: FAIL``)
     -
   * - limit check on the ``test_mode`` and ``scan_en`` nets, every corner
     - pass, worst 243.1 ps (SS)
     - ``test_mode`` as synthesis left it: 47 pins over, worst 1,132.7 ps
   * - outline, pins and order against 1.1's LEF
     - equal
     - two pins swapped and one moved: rejected

The 1.0 project faults stay in the configuration: three bench faults, the Gray pointer made binary and the lane capture moved out of its fence.

Views
~~~~~

``make views`` writes the views of 1.0 plus capture-mode Liberty at SS and FF, a standalone capture SDC and the spare table. ``make handoff`` copies the LEF, the seven Liberty files, the three standalone SDCs and the spare table into ``handoff/1.2``, where sign-off compares them with the rebuilt ones. The parent check compared 2,432 figures within 2 ps, worst 0.891 ps (run 026).

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/1.2``
     - sha256
   * - abstract (equal to 1.0's and 1.1's)
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - timing, functional, SS
     - ``lib/saharsa_mpr_slow.lib``
     - ``d68f80c42c11a956206c567a4d8d5a1e8ac522258be9a6b966133a7d63f86452``
   * - timing, functional, TT
     - ``lib/saharsa_mpr_typical.lib``
     - ``ec92f3077ddeb2017bed2f32f784c4ffc6e72f0b4b1ad57a82ad6bcca69f2b95``
   * - timing, functional, FF
     - ``lib/saharsa_mpr_fast.lib``
     - ``d61a8032b8b31b35aa36520f0b8454bb51c6c1cea746a919a195aeef43d058f3``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``13a05d75e1a35cc8d3656e68e59f0c1319cad052c2b5c4566a554520c9691300``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``2db09f5234024e2c0e8b020b7935d76999ef9ba343611071d9de12aac71ef57a``
   * - timing, capture, SS
     - ``lib/saharsa_mpr_capture_slow.lib``
     - ``fad7a9cbd81771114f741f34a533858cc93c99bc639b014c71018fcd0ec239e7``
   * - timing, capture, FF
     - ``lib/saharsa_mpr_capture_fast.lib``
     - ``32a597fdb26c8d150fddea6422942e09199694d88be523b4cb5cd67a8fca6da5``
   * - constraints, functional mode, standalone
     - ``sdc/saharsa_mpr.func.sdc``
     - ``7fe53a05f0fc165f000792f7039770f9a9b04e42dd3dc1e8678d34e05f6afed7``
   * - constraints, shift mode, standalone
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``8e62e5a469ef6ee1b68bf131bd803fc7b55eaa421be080bd489307cd8832693b``
   * - constraints, capture mode, standalone
     - ``sdc/saharsa_mpr.capture.sdc``
     - ``aa517e2f9b36fe6232385d6b60fe74c6d9e36d8c53788a9cca230218c5154086``
   * - spare-cell table
     - ``spare_cells.csv``
     - ``cddeec0367cffaae13f0ee173194f21da23ec173718d3ff82071b099eabb68dd``

The GDS, netlists and SPEF of the layout are written by ``make views`` and not committed.

Known limitations
~~~~~~~~~~~~~~~~~

- Hold at FF is the thinnest margin: +6.9 ps on one matcher path in all three modes (+9.8 ps in 1.1). The flow repairs hold to 10 ps at FF on its own extraction, and sign-off read 1.2 ps less (+8.0 ps against +6.9 ps).
- No spare flop is on ``dsp_clk``: no island falls in its small region above the histogram pins, and each spare flop takes the clock of its nearest register. A metal-only fix that needs a new ``dsp_clk`` register cannot be made with these spares. Spare flops are not scan flops and have no reset.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (review finding E5). Faults there are untestable by scan.
- The hold buffers that shift needs on functional D pins (901 needed in shift and capture, 791 in all three modes, on estimated wires) stay; capture needs the same ones, so no exception could remove them.
- Mutant survivors 29 and 104 of sign-off's draw are neither killed nor proved (tb/README.rst).
- The SRAM has a typical view only, so timing through it and its power are estimates. It has no layout.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth.

Release 1.1
-----------

Release 1.1 keeps the SRAMs' read data out of the scan flops in capture. Its files and make targets, named below, are those of its commit (2f44d2a); HEAD no longer has them. It is a functional ECO on the routed layout of release 1.0: the RTL change is a patch in ``eco/``, and the layout change is a script on the 1.0 database, which make rebuilds from the unchanged 1.0 scripts. Functional mode is the same as in 1.0, cycle for cycle, and the ports, pins, outline, placement and clock tree of 1.0 are kept. ``doc/eco.rst`` describes the change, the ECO stage, its proofs and tests and the capture timing.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - 2f44d2a; the commits after it change documents and run records only
   * - RTL
     - release 1.0's, with ``eco/test_mode.patch`` applied to a copy (63,041 cells at synthesis)
   * - Layout
     - run 022, the ECO on release 1.0's routed database, rebuilt by the release run from an empty build folder (run 023)
   * - Final DEF, sha256
     - ``5241e981c1bf83f9e0deba87aa1d4adf0863c42e388dff4ec0092711c4af350b``, equal to run 022's; release 1.0's DEF rebuilt as ``9fe0f577`` (run 017's) on the way
   * - ``make signoff``, release 1.0's whole sign-off, last line
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` (run 023)
   * - ``make signoff``, release 1.1's whole sign-off (``signoff/saharsa_mpr_eco.toml``), last line
     - ``SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels`` (run 023)
   * - Project's checks of the 1.0 targets on the 1.1 layout (``make eco-checks``)
     - 7 passed, 0 failed: clocks, lanes, Gray pointers, cells, scan shift, four-state reset, views in a parent (run 023)
   * - Project's checks of the change (``make eco-own-checks``)
     - 9 passed, 0 failed: capture simulation and its 1.0 input, test-mode equivalence and its bad inputs, equivalence with 1.0 and its bad input, the bench, its mutants, capture timing (run 023)
   * - ``signoff run signoff/saharsa_mpr_eco.toml --release``, last line
     - ``SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels``, with the planted fault caught (run 023)
   * - Items on ``signoff/pending`` at release
     - none

The change
~~~~~~~~~~

While ``test_mode`` is 1, the forward select of each bank and count pair is forced to the written-count register, and the clock gates of the flush-data and tracker-data registers stay closed unless ``scan_en`` opens them. The ECO adds 29 cells: an AND2 on each of the 12 forward-select nets and on each of the 12 clock-gate enables, an inverter beside the ``test_mode`` port buffer and a chain of four buffers. It routes 54 nets again (58 by sign-off's count, which includes neighbours whose wires moved), and moves, removes or resizes no 1.0 cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup of the 12 read-modify-write loops at SS, worst (flow's timer)
     - +190.1 ps
     - +190.1 ps; bank 7 lost most, +210.3 to +198.7 ps
   * - clock-gate enable setup at SS, worst
     - +438.6 ps
     - +407.3 ps
   * - hold of the new gates at FF, worst
     -
     - +85.9 ps
   * - sign-off setup, worst (functional, SS)
     - +23.9 ps
     - +22.4 ps (a lane FIFO read into the reader, lane 0 here and lane 4 in 1.0)
   * - sign-off hold, worst (shift, FF)
     - +9.8 ps
     - +9.8 ps
   * - cells after routing
     - 72,880
     - 72,909
   * - power on the workload, TT (estimate)
     - 114.5 mW
     - 114.5 mW
   * - scan flops unknown after one capture, after three (every SRAM read unknown)
     - 960, 1,207
     - 0, 0

Proofs and tests
~~~~~~~~~~~~~~~~

Each was run by ``make signoff`` in run 023, and each bad input failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - sign-off's equivalence with the patched RTL, functional mode
     - pass
     - (sign-off's own)
   * - ``make eco-equiv-test``: test mode (``test_mode`` 1, ``scan_en`` 0), SRAM inputs compared
     - equivalent, 21.4 s
     - gates on ``scan_en``, and the 1.0 netlist: not equivalent
   * - ``make eco-equiv-1.0``: against the 1.0 netlist, ``test_mode`` 0
     - equivalent, 6.9 s
     - gates on the complement of ``test_mode``: not equivalent
   * - ``make capture-sim``: four-state capture, every SRAM read unknown
     - no scan flop unknown after one capture or three, none at ``scan_out``
     - the 1.0 netlist: 960 flops unknown after one capture
   * - bench run ``test=capture`` (sign-off's bench and gate simulation)
     - pass on the patched RTL and on both netlists
     - ``make eco-bench-mutants``: eight mutants of the new gates and the 1.0 RTL, all caught
   * - sign-off's mutants on the patched RTL
     - 28 of 30 and 17 of 20, the survivors of 1.0
     - (sign-off's own)
   * - planted fault: the forward gates on ``scan_en``
     - caught by the capture simulation
     -

Views
~~~~~

``make eco-views`` writes release 1.1's views into ``build/eco/views`` with the rules of 1.0, and ``make eco-handoff`` copies the LEF and the Liberty files into ``handoff/1.1``, where the 1.1 sign-off compares them with the rebuilt ones. The SDC of each mode now stands alone: the line that loaded the sign-off command's SDC procedures is gone, and each port budget names its clock and reference pin (see the views note, Block constraints). The checksums come from the release run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - layout
     - ``gds/saharsa_mpr.gds``
     - ``b791bb2987dae3169747d35cf6545b5edf536d52b1797ead009340c47d75db71``
   * - abstract (equal to 1.0's)
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - netlist, without power pins
     - ``verilog/saharsa_mpr.v``
     - ``b7b7736796f482008c3e3bf00a14c8dcc6f0411e5fd66e9e4ab91789eb659490``
   * - netlist, with power pins
     - ``verilog/saharsa_mpr_power.v``
     - ``faea0a4c62def2596bcc984963280b11eaa1e90cc5a8efc8dc5483ae5d1c2bbe``
   * - timing, functional, SS
     - ``lib/saharsa_mpr_slow.lib``
     - ``49fbfa0508a07c3a774342fa7fcb4d352ea5797bb720918b09d4398499dddd9f``
   * - timing, functional, TT
     - ``lib/saharsa_mpr_typical.lib``
     - ``6d4ca3da31e26c874804d0ddbaae790097e23d93f164f859f6ada88fba61d911``
   * - timing, functional, FF
     - ``lib/saharsa_mpr_fast.lib``
     - ``c921ef8a0a5f58c446c87ac6f5a7306fa46f78d19a14f11f8adb57a0cc3ad18f``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``b08e16f6477a33f9be138e08ec4a4c5d99bacf76e661be035cfcc72ea835dc90``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``cb8cbd0d39c4587d1bbc55277a9a36d287f6297ef8211a479c26002e58d8fdb1``
   * - parasitics, SS
     - ``spef/saharsa_mpr_slow.spef``
     - ``8d9ee51d1d2e0fb52bef5bc71a4eee798519f3cde0442647c8f7790fbc3ae32c``
   * - parasitics, TT
     - ``spef/saharsa_mpr_typical.spef``
     - ``333ae68fb2f777bdf7341f9c9144fb8f7379b2ae7e75b10b17c93820a894a0ed``
   * - parasitics, FF
     - ``spef/saharsa_mpr_fast.spef``
     - ``ec926350599cb870e147990f84c40e5bbef8967c1725b4ae46005420e607e71e``
   * - constraints, functional mode, standalone
     - ``sdc/saharsa_mpr.func.sdc``
     - ``219128f5c773ede027b7fad724781f2ca1b2c3d36ffae51514ab712ceefcc92d``
   * - constraints, shift mode, standalone
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``c0d83ac40d2490a491e39e74fe858de856fd67ec59ad75c9122013783fca41ef``
   * - parent constraints, functional mode
     - ``sdc/saharsa_mpr.parent_func.sdc``
     - ``1c7274342b3043d39d44acbf785bf0e30203b15b5faece2c56f2946dca4f4875``
   * - parent constraints, shift mode
     - ``sdc/saharsa_mpr.parent_shift.sdc``
     - ``40208033054c6a83a91aee4634086c751e9a4684f5adf4fa5aaf4be789c84caa``

The Liberty files and the LEF of the release run equal those in ``handoff/1.1`` byte for byte. The parent check on these views compared 1,648 figures, worst 0.883 ps (run 023).

The per-lane capture table of release 1.0 (Lane capture margins) still holds for 1.1: the ECO touched no lane, and the lane check on the 1.1 layout gave the same figures in every row.

Known limitations
~~~~~~~~~~~~~~~~~

- Capture is timed only as an analysis with the flow's timer (no miss at SS or FF), not by sign-off, and is not a mode of the sign-off constraints.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words. Faults there are untestable by scan.
- The SRAM has a typical view only, so timing through it and its power are estimates. It has no layout.
- The limitations of 1.0 below that concern the design and its margins carry over: the cell count over the plan, mutant survivors 28 and 104 (numbered 29 and 104 in the 1.1 draw), the hold buffers on shift-only D pins and the thin margins.

Release 1.0
-----------

Release 1.0 hands over ``saharsa_mpr``, the spot-tracking macropixel router, as one flat hard block in ASAP7 for 1.0625 GHz at the slow corner. It contains the RTL and its testbench, the constraints of both modes, the layout flow from synthesis to GDS, the sign-off configuration and the hand-off views that ``make views`` writes. How the chip places, connects, times, resets, tests and powers the block is in the integration notes (Saharsa-MPR integration notes).

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - 2d9eb64
   * - RTL
     - frozen at 2da3d9c (``LANE_FIFO_DEPTH`` 4), with the FIFO handshake reset of a20dbca
   * - Layout
     - run 017, rebuilt by the release run from an empty build folder (run 019)
   * - Final DEF, sha256
     - ``9fe0f577d176f4da9c8f20fe3872249899fa9c3c84b8835648d7bd7b66e96597``, equal to run 017's
   * - ``make signoff``, whole sign-off, last line
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`` (run 019)
   * - Project's own checks in the same run (``make checks``)
     - 7 passed, 0 failed: clocks, lanes, Gray pointers, cells, scan shift, four-state reset, views in a parent (run 019)
   * - ``signoff run signoff/saharsa_mpr.toml --release``, last line
     - ``SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels``, with all five planted faults caught (run 019)
   * - Items on ``signoff/pending`` at release
     - none

Views
~~~~~

``make views`` writes these files into ``build/views``. The LEF and the Liberty files are also committed in ``handoff/``, and sign-off compares those with the rebuilt ones. The others are build outputs, identified by their checksums from the release run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - layout
     - ``gds/saharsa_mpr.gds``
     - ``392cc3deeff9c316f41f872006087cdeab1fcc29b808ff4b52729285ee424dcd``
   * - abstract
     - ``lef/saharsa_mpr.lef``
     - ``14b66bc1793c8a4232b13b8d2f90434c55d079c13913150cf6873e255af0f2ae``
   * - netlist, without power pins
     - ``verilog/saharsa_mpr.v``
     - ``8082250f00c3abbd176d32bcecac104646d40092ae2f1e2c911118f7c663ba26``
   * - netlist, with power pins
     - ``verilog/saharsa_mpr_power.v``
     - ``c1877489db10268bbb802f688094944b5241b5264f9e33ec897f21439887cfb3``
   * - timing, functional, SS
     - ``lib/saharsa_mpr_slow.lib``
     - ``cd03e4e09d6e225281478ab9bd1aaee1b24263954afe76a949fddd317d814f0a``
   * - timing, functional, TT
     - ``lib/saharsa_mpr_typical.lib``
     - ``510ae194f3399bfe9db51e243d7b9cb0c51318490d0c3e7b785df2c358348da1``
   * - timing, functional, FF
     - ``lib/saharsa_mpr_fast.lib``
     - ``ba05153dcba5381047767cb342474d62a90b8cf953bb997af20a23dc054e944d``
   * - timing, shift, SS
     - ``lib/saharsa_mpr_shift_slow.lib``
     - ``d7d058aabfdc842f525289f052476e2c86b40e90bd9ff6757001c664b57e5a77``
   * - timing, shift, FF
     - ``lib/saharsa_mpr_shift_fast.lib``
     - ``12275f21bd8369efb02638aa8a872701b75f8127f066a16c7e8563ef0c4cddf2``
   * - parasitics, SS
     - ``spef/saharsa_mpr_slow.spef``
     - ``e7c7d2d6333e62a2fb95484a3f6fd846c35011f011927c1611e497248420591b``
   * - parasitics, TT
     - ``spef/saharsa_mpr_typical.spef``
     - ``b3733bea43553560c13138d52918c5abe352b0e39cd2df37dda6749d1e8d0136``
   * - parasitics, FF
     - ``spef/saharsa_mpr_fast.spef``
     - ``5f3e5f8b5ec922fe93338e6ebf06391c4472aa618132456ef04e2936fa9cefc1``
   * - constraints, functional mode
     - ``sdc/saharsa_mpr.func.sdc``
     - ``3caeebf21db0a50e753cca3401cc29b2e391c52b5b28e94133bfb8d34456097c``
   * - constraints, shift mode
     - ``sdc/saharsa_mpr.shift.sdc``
     - ``3e78dd2249033cc8536efb238d48eaafc779c5afd3ac9e684380698f605c7c3e``
   * - parent constraints, functional mode
     - ``sdc/saharsa_mpr.parent_func.sdc``
     - ``1c7274342b3043d39d44acbf785bf0e30203b15b5faece2c56f2946dca4f4875``
   * - parent constraints, shift mode
     - ``sdc/saharsa_mpr.parent_shift.sdc``
     - ``40208033054c6a83a91aee4634086c751e9a4684f5adf4fa5aaf4be789c84caa``

The per-lane capture table (Lane capture margins) is generated from the same layout and names its DEF by sha256, which equals the one in the release record. ``doc/views.rst`` describes each view and its check in a parent.

Tools
~~~~~

.. list-table::
   :header-rows: 1

   * - Tool
     - Used for
     - Version
   * - synthesis, router, simulator, equivalence checker
     - see ``tools/README.rst`` (section Versions); ``make tool-versions`` printed the same versions in the release run
     - as listed there
   * - signoff
     - sign-off checks
     - 1.6d
   * - KLayout (Python module)
     - GDS merge, layout picture
     - 0.30.12
   * - Verilator
     - testbench, bench at depths 8 and 16
     - 5.046

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM (``fakeregfile_128x64``) has a typical view only. It is used at SS and FF with a 10% derate on its delays, so every timing figure on a path through an SRAM and every power figure of the SRAMs is an estimate. It has no layout, and the GDS holds it as an empty cell.
- The block has 63,059 cells at synthesis, about 26% more than the first plan's 50,000, at the smallest accepted lane FIFO depth of 4.
- Capture in scan test (``test_mode`` 1, ``scan_en`` 0) is not a mode of the constraints and is not timed.
- Mutant survivors 28 and 104 are neither killed nor proved (``tb/README.rst``).
- 1,966 of the 3,464 hold buffers serve functional D pins that are timed only in shift mode.
- The tightest margins: setup +23.9 ps at SS, hold +9.8 ps in shift mode at FF, lane insertion 114.9 of 120 ps.
