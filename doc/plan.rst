Saharsa-MPR plan
================

Saharsa-MPR is the macropixel router of one ninth of the projector's 576 dots. It takes photon events from the TDC array block on eight source-synchronous lanes, finds the spot window that each SPAD falls in, and counts the hit into that spot's time histogram and into a per-SPAD count. After each subframe a tracker moves the windows that have drifted, and at each frame end the histograms stream out to the depth processor. The block is one flat level, ``saharsa_mpr``, built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports is specified in the interface note. This note gives the structure, the clocking and the floorplan, and derives the main sizes and margins.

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
     - every flop in shift mode
     - through the clock mux of each domain

All functional clocks are asynchronous to each other. The crossings are 18 Gray pointer buses (two for each lane FIFO and two for the output FIFO) through two-flop synchronizers, the FIFO storage read under a synchronized pointer, the single-bit reset handshake flags through two-flop synchronizers, and the raw resets into their reset synchronizers. Each pointer bus is held to 600 ps from its source register to the first synchronizer stage, with 150 ps of spread across its bits.

Every reset is taken through two plain flops of its own domain. Assertion is synchronized as well as release, because ASAP7's scan flops have no asynchronous reset and an asynchronous assertion fed to synchronous-reset flops could catch a pointer in mid-step.

Test and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a mux-D scan flop on one of 8 chains, stitched by location after the first global placement, with negedge flops at the head of their chain. In shift mode (``test_mode`` and ``scan_en`` at 1) every domain runs on ``scan_clk`` through its clock mux. The clock gates are ICG cells with their test enable on ``scan_en``, on the FIFO storage rows, the matcher pipelines, the tracker engines and the flush. The SRAM read and write enables are held off while ``scan_en`` is 1.

Floorplan
---------

The plan's first estimate was about 7,800 um2 of cells with scan and 3,370 um2 of macros (12 x 8.36 x 33.6 um), or about 21,100 um2 of core at 53% starting utilization, near 230 x 92 um at 2.5 to 1. The figures from the first synthesis replace these in the runs record.

- North band: four bank-pair tiles spread along the width. Each has its three macros (histogram banks 2p and 2p+1 and count macro p) at the north edge, pins facing the tile's own logic.
- Middle band: the matchers above their lanes, the window table and tracker at the centre. Launch registers sit at the matchers and arrival registers at the banks.
- South band: lane capture and FIFO write sides at each lane's pins, the output FIFO and histogram port at the east end.
- All wide interfaces are on the south edge, west to east: lanes 0 to 7 in the TDC array's frozen order (``lane_dataL[0..7]``, ``lane_clkL``, ``lane_validL``, ``lane_dataL[8..15]``), then ``hist_valid``, ``hist_ready`` and ``hist_data[0..63]``. The north edge carries ``core_clk`` and ``core_rst_n`` at its centre, the east edge ``dsp_clk`` and ``dsp_rst_n`` at its south end, and the west edge the lane resets and the scan and test pins.
- Power: VDD and VSS rails on M1, straps up to M7, and supply pins above the signal layers. Signals are routed on M1 to M7.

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
