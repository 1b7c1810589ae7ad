Saharsa-MPR plan
================

Saharsa-MPR is the macropixel router of one ninth of the projector's 576 dots. It takes photon events from the TDC array block on eight source-synchronous lanes, finds the spot window that each SPAD falls in, and counts the hit into that spot's time histogram and into a per-SPAD count. After each subframe a tracker moves the windows that have drifted, and at each frame end the histograms stream out to the depth processor. The block is one flat level, ``saharsa_mpr``, built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports is specified in the interface note. This note gives the structure, the clocking and the floorplan, and derives the main sizes and margins.

Release 1.5 is the base for tape-out in both grades. It mends two faults of 1.4's RTL and is laid out anew from its RTL (section "Release 1.5: two mends on a new layout"), and it rebuilds from its own commit (1403f94).

The releases before it set up that base. Release 1.1 added cells in placed rows, so its tape-out needed new base masks anyway, and we used that spin for a base that a parent can tape out and later mend in metal only. Release 1.2 is a full rebuild of 1.0's design with three changes: release 1.1's test-mode change is in the RTL, capture is a third sign-off mode, and islands of spare cells are placed for a metal-only ECO. Release 1.3 lays out 1.2's netlist once more, against a 1.2 GHz core clock (0.833 ns), so that one macro serves the specification's grade (1.0625 GHz) and a faster one (section "One layout for two grades"). It also adds a spare flop of its own on ``dsp_clk`` and on each lane clock (section "Spare cells"). Release 1.4 adds the tracker's minimum count as a metal-only ECO on 1.3's routed layout (section "Release 1.4: a metal-only ECO for the tracker's minimum count"). The outline, the pins and their order stay those of 1.0 and 1.1 throughout, so a parent's abstract does not change. Releases 1.0 to 1.4 rebuild from their own commits (2d9eb64, 2f44d2a, b4eed37, 20c2b96 and c87fbdd).

Data flow
---------

Eight lanes each carry one 32-bit word per lane clock, so the block must take 8 x 425 MHz = 3.4 G events/s, or 3.2 events per core cycle (0.4 per lane). Hits spread evenly over spots give 0.4 hits per cycle per bank and 0.8 updates per cycle per count macro.

.. list-table::
   :header-rows: 1

   * - Edge after the FIFO read
     - Register
     - Unit
   * - 0
     - reader register, type decode
     - ``lane_reader``
   * - 1
     - 24 window compares
     - ``matcher``
   * - 2
     - lowest spot, bank, SPAD index, bin
     - ``matcher``
   * - 3
     - launch register, credit check
     - ``crossbar`` (lane side)
   * - 4
     - arrival buffer at the bank
     - ``crossbar`` (bank side)
   * - 5
     - round-robin winner, SRAM read address
     - ``crossbar`` (bank side)
   * - 6
     - SRAM read (inside the macro)
     - ``hist_bank``
   * - 7
     - forward, increment, write
     - ``hist_bank``

A hit is written seven edges after the FIFO read, within the bound of eight cycles. The far crossing of the crossbar (lane 0 to bank 7, about 280 um) is register to register, with two credits for each lane and bank. A credit comes back four cycles after its hit was launched, so one lane can send to one bank every other cycle, which is above the lane's rate of 0.4, and a bank can take one hit every cycle from two or more lanes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Contents
   * - ``lane_capture``
     - 8
     - posedge flops for the low half and valid, negedge flops for the high half
   * - ``lane_fifo``
     - 8
     - asynchronous FIFO of ``LANE_FIFO_DEPTH + 10`` entries, Gray pointers, holding register, reset handshake
   * - ``lane_reader``
     - 8
     - FIFO read register, type decode, lane state
   * - ``matcher``
     - 8
     - 24 window compares, priority pick
   * - ``window_table``
     - 1
     - 64 windows of 17 bits, broadcast to every matcher
   * - ``crossbar``
     - 1
     - 8 x 8, credits, round-robin arbiters
   * - ``hist_bank``
     - 8
     - one SRAM, read-modify-write with bit-wise forwarding
   * - ``count_pair``
     - 4
     - one SRAM, two queues of four updates, read-modify-write
   * - ``tracker``
     - 1
     - four engines, one for each count pair
   * - ``frame_control``
     - 1
     - barrier, tracker and flush sequencing, SRAM sweep after reset
   * - ``frame_flush``
     - 1
     - frame of 1,092 words into the output FIFO
   * - ``out_fifo``, ``hist_port``
     - 1
     - 8-entry asynchronous FIFO to ``dsp_clk``, histogram port

SRAMs, clock gates, clock muxes and synchronizers are behind wrappers (``sram_128x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro registers its read address and gives data 218 ps after the edge. Its only view is typical, so sign-off derates it by 10%. The cycle in which the read data is forwarded, incremented and written then has

  941 - 30 (uncertainty) - 240 (clock to output, derated) - 50 (setup) = 621 ps

for the field select, the forward mux, the 16-bit saturating increment and the wires to the macro's pins. The figure is an estimate, since it rests on the typical-only view. A hit to the word written in the cycle before reads the old contents, because the write and that read fall on one edge. The bank therefore forwards the previous write data bit by bit, where the previous mask was set. Forwarding the whole word would copy one bin's count into its three neighbours, since the increment is replicated over the four fields.

Lane FIFO depth
~~~~~~~~~~~~~~~

A lane cannot be stalled, so the writer must never see the FIFO full at full rate with the reader keeping up. The writer sees a slot free only after a round trip:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - write pointer to the second core synchronizer stage
     - 2 core cycles, 1.88 ns
   * - read of the word, read pointer register
     - 1 core cycle, 0.94 ns
   * - read pointer to the second lane synchronizer stage
     - 2 lane cycles, 4.70 ns
   * - full flag used at the next write
     - 1 lane cycle

The slot written at lane edge 0 is seen free at edge 5 at the latest, so up to five words are in flight as the writer counts them. We allow six entries for this round trip. Four more are reserved for control words, so that a marker or configuration write that meets a FIFO full of photons is never lost. The storage is ``LANE_FIFO_DEPTH + 10`` entries, an even number, and the pointers count over twice that many states in a reflected Gray code centred in its binary range, which changes one bit at the wrap as well.

Photons use up to ``LANE_FIFO_DEPTH + 6`` entries as the writer counts them, of which at most five are in flight, so a lane whose reader stops keeps ``LANE_FIFO_DEPTH`` photons or more. That is ``LANE_FIFO_DEPTH`` lane clocks, or 2.5 x ``LANE_FIFO_DEPTH`` core cycles of stall without loss. The plan's depth was 8 (18 entries). The first synthesis gave 62,739 cells at depth 4, 65,437 at 8 and 70,306 at 16, so depth 4 (14 entries) comes nearest 50,000 cells and is the built depth. It still keeps every photon at full rate and rides out 10 core cycles of stall (runs, record 000).

Barrier, tracker and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker engine of count pair p handles the 16 spots of banks 2p and 2p+1. For each spot it reads and clears seven count words, one a cycle, and accumulates C, Sx and Sy. Two restoring dividers give the offsets to 1/16 SPAD while the next spot's words are read. The filter, the half-SPAD test and the clamp follow in two more cycles. The four engines run side by side, so a tracker run takes about 16 x 8 + 20 = 148 cycles, and we allow 192.

The flush sends 1,092 words. The depth processor takes one word per ``dsp_clk`` cycle at most, so the flush is paced by the port at 1,092 x 1.25 ns = 1,365 ns, or 1,451 core cycles. With the FIFO fill and the crossings it takes about 1,500 core cycles.

The guard interval that the sender keeps after a marker covers the pipeline drain (under 20 cycles), the barrier's idle check (2 cycles), the tracker and, at a frame end, the flush:

.. list-table::
   :header-rows: 1

   * - Marker
     - Core cycles
     - Lane clocks
     - Guard
   * - subframe end
     - 20 + 2 + 192 = 214
     - 86
     - 96
   * - frame end
     - 214 + 1,500 = 1,714
     - 686
     - 720

The 1.2 GHz grade (core clock 0.833 ns) keeps these cycle counts; only the lane clock, 2.352 ns, is unchanged, so the guards in lane clocks shrink. The flush is paced by the port: 1,092 x 1.25 ns = 1,365 ns, or 1,639 core cycles at 0.833 ns, which we round up to whole hundreds for the FIFO fill and the crossings (1,700; at 0.941 ns the same rule gives the 1,500 above). Each guard keeps the margin that release 1.2 gives over its lane-clock count (96 - 86 = 10 after a subframe end, 720 - 686 = 34 after a frame end):

.. list-table::
   :header-rows: 1

   * - Marker at 0.833 ns
     - Core cycles
     - Lane clocks
     - Guard
   * - subframe end
     - 20 + 2 + 192 = 214
     - 214 x 0.833 / 2.352 = 75.8, so 76
     - 86
   * - frame end
     - 214 + 1,700 = 1,914
     - 1,914 x 0.833 / 2.352 = 677.9, so 678
     - 712

The case generator derives the same figures from the core period (``model/gen_cases.py --core-ps 833``, its ``guards()``), and the grade's run ``guard`` sends every subframe and frame end with them (runs, record 029).

After a core reset the first frame end must also wait for the dsp side to pad a frame that the reset cut. The padding holds the port, so frame 0's flush waits behind it in the output FIFO, and the frame-end guard does not cover that wait. The padding is longest when the reset cuts a frame just after its header: one ``dsp_clk`` cycle to leave the frame and 1,091 words of zeros and trailer, 1,092 cycles with ``hist_ready`` at 1. The reset reaches the port through synchronizers:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - ``core_rst_n`` to the second stage of its synchronizer
     - 2 core cycles
   * - write phase of the output FIFO steps to stop
     - 1 core cycle
   * - write phase to the second ``dsp_clk`` synchronizer stage, which holds the port
     - 2 ``dsp_clk`` cycles
   * - padding to the last trailer word
     - 1,092 ``dsp_clk`` cycles

The padding starts at the assertion, at least 16 core cycles before the release, so counting it from the release leaves that much to spare. N, the lane clocks from the release of ``core_rst_n`` to the first frame end, is this time rounded up to whole lane clocks, plus the frame-end guard's margin of 34, since the padding is a frame paced by the port like the flush:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Release to the last trailer word
     - Lane clocks
     - N
   * - 0.941 ns
     - 3 x 0.941 + 1,094 x 1.25 = 1,370.3 ns
     - 1,370.3 / 2.352 = 582.6, so 583
     - 617
   * - 0.833 ns
     - 3 x 0.833 + 1,094 x 1.25 = 1,370.0 ns
     - 1,370.0 / 2.352 = 582.5, so 583
     - 617

The core clock adds under 3 ns, so N is 617 lane clocks in both grades. The port is then free when frame 0's flush starts, and the guard after that frame end covers the flush as for any other frame.

A lane whose marker is late behind contention delays the barrier, and the other lanes' words then wait in their FIFOs, which hold ``LANE_FIFO_DEPTH`` words without loss.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Tree
   * - ``core_clk``
     - 941 ps
     - FIFO read sides, matchers, crossbar, banks, count pairs, tracker, flush, configuration
     - from the north centre, SRAM clock pins on the register tree
   * - ``lane_clk0`` .. ``lane_clk7``
     - 2,352 ps, both edges
     - capture flops, FIFO write side
     - local at the lane's pins, capture flops on a dedicated first branch
   * - ``dsp_clk``
     - 1,250 ps
     - output FIFO read side, histogram port
     - local at the east end
   * - ``scan_clk``
     - 10 ns
     - every flop in shift and capture
     - through the clock mux of each domain

All functional clocks are asynchronous to each other. The crossings are 18 Gray pointer buses (two for each lane FIFO and two for the output FIFO) through two-flop synchronizers, the FIFO storage read under a synchronized pointer, the single-bit reset handshake flags through two-flop synchronizers, and the raw resets into their reset synchronizers. Each pointer bus is held to 600 ps from its source register to the first synchronizer stage, with 150 ps of spread across its bits.

Every reset is taken through two plain flops of its own domain. Assertion is synchronized as well as release, because ASAP7's scan flops have no asynchronous reset and an asynchronous assertion fed to synchronous-reset flops could catch a pointer in mid-step.

Test and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop of the design is a mux-D scan flop on one of 8 chains, stitched by location after the first global placement, with negedge flops at the head of their chain. The spare flops are the only other flops, and they are on no chain (see Spare cells). While ``test_mode`` is 1 every domain runs on ``scan_clk`` through its clock mux. The clock gates are ICG cells with their test enable on ``scan_en``, on the FIFO storage rows, the matcher pipelines, the tracker engines and the flush. The SRAM read and write enables are held off while ``scan_en`` is 1.

The SRAMs are not on the chains, and their read data are unknown until a core reset's sweep has written them. With the 1.0 RTL those data reach scan flops in a capture. Release 1.1 removed them with an ECO, and release 1.2 has the same change in ``rtl/``, exactly as 1.1's patch wrote it:

- ``hist_bank`` and ``count_pair`` have a ``test_mode`` input, connected at their 12 instances.
- The forward select of each read-modify-write loop is ``forward | test_mode``, so in test mode the increment always takes the written-count register.
- The flush and tracker clock gates are enabled by ``flush_pending & ~test_mode`` and ``tracker_pending & ~test_mode``. Their words keep the shifted-in values in capture and still shift, because ``scan_en`` opens the gates.

Functional mode is unchanged cycle for cycle, and ``LANE_FIFO_DEPTH`` stays 4. The interface note (Test mode) gives what a capture loads and what it leaves untested.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Ports
   * - ``func``
     - 0
     - 0
     - as in the table above
     - the specification's budgets
   * - ``shift``
     - 1
     - 1
     - every domain on ``scan_clk`` at 10 ns
     - tester's window, 0 to 4 ns from the ``scan_clk`` edge
   * - ``capture``
     - 1
     - 0
     - every domain on ``scan_clk`` at 10 ns
     - tester's window, 0 to 4 ns from the ``scan_clk`` edge

Capture is new in release 1.2. The requirements name only the functional and shift modes, so the locked limits bind no period in capture. The sign-off configuration gives ``scan_clk`` the tester's 10 ns and port window there, and the locked uncertainty (30 ps setup, 8 ps hold) applies. The flow times and repairs capture together with ``func`` and ``shift`` at the slow and fast corners and reports it at the typical corner as well. Sign-off times all three modes.

- Capture holds ``scan_en`` at 0, so sign-off searches it for clock-domain crossings, which it does not do in shift. The raw resets are asynchronous inputs in capture as in functional mode, and their crossing entry covers both modes.
- Capture times the same D pins on the same ``scan_clk`` tree as shift, so the hold buffers that shift needed on functional D pins serve capture too. ``make hold-by-mode`` counts the final database's hold buffers by the modes whose hold they serve.

Test-mode and scan-enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mode holds ``test_mode`` and ``scan_en`` constant, so the flow's timer gives their nets no slew and repair does not buffer them well, while sign-off checks every pin. In release 1.1 one branch of the ``test_mode`` net reached 334 ps against the 320 ps slew limit that way. The flow therefore builds these trees itself (``flow/test_mode_tree.tcl``), after the chains are stitched and before repair:

- Both nets are held during timing-driven global placement, so that placement adds no buffers of its own. Any buffer found on them is removed first. Once built, the tree buffers and their nets are held from repair too, which sees no slew on a constant net and took the first tree apart for inverter pairs of its own.
- ``test_mode`` drives the clock-mux selects and the gating of the banks and count pairs along the north band, up to 250 um from its pin on the west edge. Its loads are sorted along x and cut into leaves of at most 8 loads within 30 um, each driven by a ``BUFx4``. A branch of ``BUFx4`` buffers runs along x from the pin, one every 50 um, and each feeds the leaves within half a step of it and the next buffer out.
- The loads of ``scan_en`` other than its scan-flop tree are the test enables of 362 clock gates. They get a tree of the same form, the clock-gate-enable tree.
- A net behind an inverter of either port, such as the complement of ``test_mode`` on the clock-gate enables, gets a tree of its own from the inverter.
- The scan-flop tree of ``scan_en`` is built at stitching, with a ``BUFx12f`` root at the pin for the eight chain heads and leaves of at most 16 flops. Leaves of 24 gave up to 328 ps at the slow corner.

After routing, ``flow/test_nets.tcl`` checks both nets at the slow, typical and fast corners, one session each. It lifts the case analysis on ``test_mode`` and ``scan_en``, collects every pin on the nets that they reach through buffers and inverters, and fails the final stage on any pin over its slew or capacitance limit. It also fails when it finds fewer than 100 pins. ``make check-test-nets-bad`` puts ``test_mode`` back as synthesis left it (22 loads on the port, 22 on one ``INVx2``), routes the two nets again globally and must see the check stop. With wires estimated from the placement alone the same input passed, so the bad input routes them.

Floorplan
---------

The plan's first estimate was about 7,800 um2 of cells with scan and 3,370 um2 of macros (12 x 8.36 x 33.6 um), or about 21,100 um2 of core at 53% starting utilization, near 230 x 92 um at 2.5 to 1. The figures from the first synthesis replace these in the runs record.

- North band: four bank-pair tiles spread along the width. Each has its three macros (histogram banks 2p and 2p+1 and count macro p) at the north edge, pins facing the tile's own logic.
- Middle band: the matchers above their lanes, the window table and tracker at the centre. Launch registers sit at the matchers and arrival registers at the banks.
- South band: lane capture and FIFO write sides at each lane's pins, the output FIFO and histogram port at the east end.
- All wide interfaces are on the south edge, west to east: lanes 0 to 7 in the TDC array's frozen order (``lane_dataL[0..7]``, ``lane_clkL``, ``lane_validL``, ``lane_dataL[8..15]``), then ``hist_valid``, ``hist_ready`` and ``hist_data[0..63]``. The north edge carries ``core_clk`` and ``core_rst_n`` at its centre, the east edge ``dsp_clk`` and ``dsp_rst_n`` at its south end, and the west edge the lane resets and the scan and test pins.
- Power: VDD and VSS rails on M1, straps up to M7, and supply pins above the signal layers. Signals are routed on M1 to M7.

Outline
~~~~~~~

Release 1.2 keeps release 1.0's outline as fixed values in the flow settings (``core_rows``, ``core_sites``) instead of solving it from the netlist's area:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - rows and sites
     - 395 rows of 0.270 um, 5,058 sites of 0.054 um
   * - core
     - 273.132 x 106.650 um
   * - die
     - 277.452 x 110.970 um (2.16 um margin), 30,789 um2, aspect 2.50
   * - starting utilization of the 1.2 netlist
     - 53.12% (10,583.0 um2 of cells, 1,520.5 um2 of scan growth, 3,370.8 um2 of macros)

An outline solved from the area rests on rounding. Run 017's core solved to 395.43 rows, so a netlist about 5 um2 larger gives 396 rows and a 278.10 x 111.24 um die, which moves every pin while still meeting the 31,000 um2 goal. The starting utilization is still that of the new netlist, and the floorplan stops when it lies more than 2 points from the planned 53%. ``make check-outline-pins`` holds the outline, the pins and their order in the final DEF and in the built LEF to release 1.1's committed LEF.

Spare cells
~~~~~~~~~~~

Islands of spare cells let a later metal-only ECO find a gate or a flop near any point of the logic. ``flow/spares.tcl`` places them after global placement, once the chains and the test-mode and scan-enable trees stand, and before repair and detailed placement, so that legalization makes room for them. Each island holds 12 regular-Vt cells in two rows about its grid point:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - adding or removing a qualifying term, forcing a signal
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - an and-or term or a two-way select in one cell
   * - ``XOR2x1``
     - 1
     - a conditional inversion or one bit of a compare
   * - ``INVx2``
     - 2
     - polarity
   * - ``BUFx2``
     - 1
     - drive on a long ECO wire, or delay for hold
   * - ``DFFHQNx1``
     - 1
     - a missing register stage
   * - ``TIELOx1``
     - 1
     - the island's tie net

We chose the cells for these reasons:

- NAND2, NOR2, AOI22, OAI22 and XOR2 cover most fixes that need one gate. The inverters and the buffer fix polarity and drive.
- The flop adds a register stage, such as a pipeline stage or a delayed enable. It is a plain flop and not a scan flop, so the chains stay those of the netlist. A register added by an ECO is therefore not tested by scan.
- Every spare input is tied low through the island's own tie cell, so the tie nets stay short and no input floats. Outputs are left open.
- Spares idle until an ECO uses them, so they are regular-Vt for low leakage, and they add nothing to the SLVT share.

The islands stand on an 11 x 5 grid over the core, at a pitch of 24.8 x 21.3 um. About 1% of 63,000 cells is 53 islands of 12, and 11 x 5 keeps the pitch near square on the 2.56:1 core. A point of the core is then at most 16.4 um from a grid point, which gives a metal-only ECO a reach of about 20 um. A grid point on a macro (with 4 um clearance for the halo and the island) or in a lane capture fence moves along its row to the nearest free spot within half a pitch, and is dropped if there is none. An island inside a lane FIFO region joins that region's group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (run 032)
   * - islands
     - 55, none dropped
     - 55, none dropped, and 9 spare flops of their own
   * - cells
     - 660, about 1% of the cells
     - 678
   * - area
     - 73.8 um2
     - 76.8 um2
   * - spare flops by clock
     - 46 ``core_clk``, 9 on lane clocks, none on ``dsp_clk``
     - 46 ``core_clk``, 1 ``dsp_clk``, 17 on lane clocks (2 on each, 3 on ``lane_clk6``)
   * - farthest standard cell from an island, after legalization
     - 18.1 um, against an aim of 30 um
     - 17.9 um

The place stage reports the farthest cell and the number of cells beyond 30 um, but does not stop on them.

The spare flop's D is tied low and its clock pin is connected to a domain's root net, the output of its clock mux. The domain is that of the register nearest the grid point, so the clock tree builder gives the flop a leaf of its region's clock. An ECO then finds it on a balanced tree, since a metal-only change can add no clock buffer. In the first 1.2 layout with spares, 46 spare flops are on ``core_clk`` and 9 on lane clocks, one in each lane FIFO region and a second on ``lane_clk6``.

In release 1.2 no island falls in the small ``dsp_clk`` region at the east end, so no spare flop is on ``dsp_clk``, and a fix that needs a new ``dsp_clk`` register cannot be made in metal alone. The lane clocks' spare flops are there only because grid points happen to fall in the lane FIFO regions.

Release 1.3 therefore adds a spare flop of its own on each clock that a metal-only fix may need outside ``core_clk``: one on ``dsp_clk`` in the histogram port region, and one on each lane clock in that lane's FIFO region, on the FIFO write side (``spare_clock_flops`` in the flow settings). None goes into a capture fence, whose branch from the lane's clock pin to the capture flops (114.6 ps in release 1.2, against 120 ps) is kept short; a flop there would also move the lane's mean arrival, which the capture registers are held to. Each is a small island of its own, a tie cell and the flop, named after its clock, as in ``spare_dsp_clk_dffhqn_1`` and ``spare_lane_clk3_tielo_0``, and its clock pin is on its domain's root net, as for the islands. The tree builder then gives it a leaf of the FIFO write side's or the port side's tree. The 55 islands stay where they are. This adds 9 flops and 9 tie cells, 3.0 um2, after global placement, so the starting utilization does not change.

Every spare instance and the island's tie net are named with the prefix ``spare_`` and the island, as in ``spare_c03_r1_nand2_3``, ``spare_c03_r1_dffhqn_11`` and the tie net ``spare_c03_r1_low``. The gates, the tie cells and the tie nets are dont_touch, so repair and resizing leave them alone. The flop is not, because the tree builder must be free to connect its clock pin. With D tied and its output open it has no data path that repair could change. Scan flops are swapped in before the spares exist, so no spare is in a chain. The project's own scan checks, simulations and equivalence copies leave out exactly the instances with the prefix and print how many. The spare table (``spare_cells.csv`` among the hand-off views) lists every spare instance with its cell, island (a grid point, or the clock of a flop of its own), place and, for the flop, its clock.

One layout for two grades
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is signed off twice on one layout: against the specification's limits with the core at 1.0625 GHz (0.941 ns), and against the 1.2 GHz grade's limits with the core at 0.833 ns. The lane, ``dsp_clk`` and scan clocks do not change. The grade's functional SDC, ``constraints/func_1200mhz.sdc``, holds every constraint of ``constraints/func.sdc`` and differs from it in the core period alone.

- Layout: the flow places, builds the trees, repairs and routes against the grade's functional SDC, beside the shift and capture SDCs. It is the flow's setting ``LAYOUT_FUNC_SDC`` (``flow/flow.mk``), not a command-line choice. A path that meets its check at 0.833 ns meets it at 0.941 ns, since every other bound, uncertainty and derate is the same and the core clock's edges only move apart; hold does not depend on the period. A layout that meets the grade therefore meets the specification's clock too, and both sign-offs confirm it.
- Synthesis keeps ``constraints/func.sdc``. The outline is fixed at a core of 29,129.5 um2, and the floorplan check allows a starting utilization of 53% plus or minus 0.5. A trial synthesis at 0.833 ns started at 53.51%, since the timing-driven mapping spends the room on upsizing, while release 1.2's netlist starts at 53.12% (runs, record 030). The study's trial layout met the grade on 1.2's netlist with repair alone (run 031).
- Views: the block's Liberty gives its timing at its pins, which does not depend on the core period, so one set serves both grades. The hand-off holds a standalone functional SDC for each grade, ``saharsa_mpr.func.sdc`` and ``saharsa_mpr.func_1200mhz.sdc``, and the parent check times the functional views under both (``flow/parent/parent_func.sdc`` and ``parent_func_1200mhz.sdc``).
- The own checks (clock insertion and skew, lanes, Gray pointers) read ``constraints/func.sdc``. None of their figures depends on the core period.
- IR drop: each sign-off takes power from the workload at its own core period, so the grade's figure binds: 2.52% on release 1.3's layout against 2.30% for the specification's grade, and 3% allowed (run 032; 2.61% on release 1.2's layout, run 030; all *est.*).

Release 1.4: a metal-only ECO for the tracker's minimum count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``MIN_COUNT``, bit 1 of ``TRACKER_ENABLE`` (0x083, reset 0). While it is 1, a spot is updated only when its subframe count C is at least 4. It is made on release 1.3's routed layout with spare cells and new wires alone, so every base layer of 1.3 stays and only metal and via masks change.

We need it because a single count moves a window. At the reset filter shift of 2, one count at an edge column of a window (dx = 2) gives the quotient q = 2 * 16 = 32 in 1/16 SPAD, so the offset is d = 8 * 32 = 256 against a centred position, the step is (256 + 2) >> 2 = 64 in 1/128 SPAD, and the error ``|e| = 64`` reaches the half-SPAD threshold. The window moves one SPAD on one event, and a spot with no return moves on one dark count, since 16 of a window's 25 SPADs lie on an edge row or column. With the bit set, C >= 4 is needed, so a lone dark count moves nothing.

- Register: the bit has a register of its own beside bit 0, with a synchronous reset. A write can arrive during a tracker run, because an off or discarding lane 0 still executes its configuration words at a barrier. The tracker therefore takes a run copy of the bit at the run's start, as it does for bit 0, and the bit takes effect at the next run.
- Engines: the update condition ``tracker_enable & (C != 0)`` becomes ``tracker_enable & (MIN_COUNT ? C[20:2] != 0 : C != 0)``. C is 21 bits wide, so ``C[20:2] != 0`` is exactly C >= 4.
- Test mode: the two new flops are spare flops, with no scan input and no reset, so the run copy reads 0 while ``test_mode`` is 1. An unknown in capture then never reaches the engines' ``update`` flops. Scan does not test the new path.
- RTL: ``eco/min_count.patch`` holds the change. At the release commit make applies it in reverse to a copy of ``rtl/`` (``build/rtl_1.3``) to give release 1.3's RTL, whose synthesis is byte for byte that of release 1.3, so ``make signoff`` there rebuilds 1.3's layout exactly (DEF sha256 ``c6570607``) before the ECO.

Each engine's zero test is already a tree of AND gates over the divisor flops' complements, and bits 0 and 1 enter it at one cell: a four-input AND fed by a two-input AND of the two complements in engine 0, and two inputs of a five-input AND in engines 1 to 3. The low bits' term ``~d0 & ~d1`` becomes ``m | (~d0 & ~d1)``, with ``m`` the run copy as the engines read it, which costs two spare gates per engine. A 19-input OR of the high bits would have cost about 18 gates per engine. The whole change takes 16 spare cells in 7 islands, each island next to the cells that it connects to:

========  =================================  ===========================================
island    cells                              use
========  =================================  ===========================================
c06_r1    DFFHQNx1, AOI22x1, INVx2, NOR2x1   ``MIN_COUNT`` register with its write and reset
c06_r2    DFFHQNx1, AOI22x1                  run copy, loaded at the tracker's start
c06_r3    NOR2x1, INVx2                      test-mode gate and the driver to the engines
c02_r4    INVx2, NAND2x1                     engine 0's zero test
c04_r4    NAND2x1, NAND2x1                   engine 1's zero test
c07_r4    NAND2x1, NAND2x1                   engine 2's zero test
c09_r4    NAND2x1, NAND2x1                   engine 3's zero test
========  =================================  ===========================================

The connections stand in ``eco/min_count_connections.csv``, one row per pin. The ECO stage (``flow/metal_eco.tcl``, ``make -f flow/flow.mk metal-eco`` at commit c87fbdd) checks the start DEF's sha256, takes each used spare's inputs off its island's tie net and connects its output, moves the eight zero-test inputs onto the new nets, routes the touched nets incrementally, and stops if any instance, fill and taps included, changed master, place or orientation. Both spare flops are already sinks of the ``core_clk`` tree, so the tree does not change. A timing miss would be mended with nearby spare buffers and inverters and with routing, never with a new cell. The spare table of 1.4 gives, for each used spare, the net that it drives, so that a later ECO does not take it again, and the project's scan checks, simulations and equivalence copies leave out exactly the unused spares.

Release 1.5: two mends on a new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends two faults of 1.4's RTL, each in a case that the interface note makes legal, and lays the block out again.

- Position words: a ``WINDOW`` write reaches the tracker's position ring only at the spot's next update, but the flush took the position from the ring and the centre from the window table, so a write after the spot's update in a frame barrier's run, or during the flush, gave a word with the new centre and the old position. Each tracker engine now gives the flush its spots' pending resets, 64 bits in all, and the flush reads 128 times the centre where one is set, the rule that the engine already applies to its own update.
- Lane 0's read rate: ``lane_reader`` held every pop for three cycles after a configuration word, the next configuration word included, so lane 0 read about one configuration word in four cycles and a burst of four with a photon behind it overflowed a FIFO of depth 4. Only a photon or a marker must meet the new values, so only they wait out the three cycles.

The read-rate mend is two gates, but the position mend needs a 64-way select of the pending flags and 30 two-way selects in the flush's fetch stage, about 93 two-way selects, and 64 new wires from the engines in the tracker region to the flush. Synthesis gives 246 more cells than for 1.4's RTL (63,062 against 62,816, SRAMs not counted). An island holds ten gates, of which the AOI22, the OAI22 and the two NAND2 make at most three two-way selects, so the change would take over 30 of the 55 islands across the tracker and flush regions, with long wires between them at 0.833 ns. We therefore lay 1.5 out anew with the flow and settings that closed 1.3, against the 1.2 GHz grade's core period, on 1.1's outline, pins and pin order, so a parent's abstract does not change. The spare islands and spare flops are placed again and are all unused. The ECO stage of 1.4 and its files (``eco/``, ``flow/metal_eco.tcl``, ``scripts/eco_netlist.py``) are outside the build and run at 1.4's commit.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ``core_clk``, ``dsp_clk``
     - insertion at most 350 ps, skew at most 80 ps
   * - lane clock pin to capture flops
     - at most 120 ps, spread at most 20 ps, data pin to D spread at most 40 ps
   * - Gray pointer source to first synchronizer stage
     - at most 600 ps, spread at most 150 ps
   * - SLVT share of cells
     - at most 28%
   * - static IR drop
     - at most 3% of each rail, with 2 mW for each SRAM
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - throughput
     - at least 3,200 events per 1,000 core cycles in the workload run, with no drop
