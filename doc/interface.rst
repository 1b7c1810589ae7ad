Saharsa-MPR interface
=====================

Saharsa-MPR receives photon events on eight source-synchronous lanes, counts each hit into the time histogram of the spot window that contains it and into a per-SPAD count, moves the windows after every subframe, and streams the histograms out at every frame end. This note gives what is seen at the ports and in the configuration registers, fully enough to verify the block from. Sizes and margins are derived in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low
   * - ``lane_clk0`` .. ``lane_clk7``
     - in
     - 1
     -
     - forwarded lane clock, 2,352 ps, data on both edges
   * - ``lane_rst_n0`` .. ``lane_rst_n7``
     - in
     - 1
     - ``lane_clkL``
     - lane reset, active low
   * - ``lane_valid0`` .. ``lane_valid7``
     - in
     - 1
     - ``lane_clkL`` rising
     - a word starts on this rising edge
   * - ``lane_data0`` .. ``lane_data7``
     - in
     - 16
     - ``lane_clkL`` both
     - low half-word on the rising edge, high half on the next falling edge
   * - ``dsp_clk``
     - in
     - 1
     -
     - depth processor clock, 1,250 ps
   * - ``dsp_rst_n``
     - in
     - 1
     - ``dsp_clk``
     - dsp-side reset, active low
   * - ``hist_data``
     - out
     - 64
     - ``dsp_clk``
     - frame stream word
   * - ``hist_valid``
     - out
     - 1
     - ``dsp_clk``
     - ``hist_data`` holds a word
   * - ``hist_ready``
     - in
     - 1
     - ``dsp_clk``
     - the depth processor takes the word
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` in every domain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0. All functional clocks are asynchronous to each other. Every clock must run while any reset is asserted.

Test mode
---------

With ``test_mode`` at 1 every domain runs on ``scan_clk`` through its clock mux. ``scan_en`` at 1 shifts the chains, and each flop takes the previous flop's output. ``scan_en`` at 0 for one or more ``scan_clk`` pulses is a capture, in which every flop takes its functional input, with the exceptions below. The SRAMs are not on the chains, and their read data are unknown until a core reset's sweep has written them. The spare flops are on no chain.

Shift and capture are timed alike. ``scan_clk`` runs at 10 ns, and the tester drives every input and strobes every output within 4 ns of its edge.

No SRAM read datum reaches a scan flop in capture:

.. list-table::
   :header-rows: 1

   * - Registers
     - Capture
   * - written count of each bank and count pair (12 x 16 flops)
     - written count plus 1, saturating at 65,535, whatever ``forward`` holds
   * - flush word of each bank (8 x 64 flops)
     - held
   * - tracker word of each count pair (4 x 64 flops)
     - held
   * - every other flop
     - functional next state

A capture therefore tests the saturating increment and the forward path from the written-count register, and the key compare that loads the forward register. It does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words. A stuck-at fault on one of those wires, such as bit 0 of the stored field, cannot be detected by scan. Capture also leaves the SRAMs' read and write enables free, so a capture with a hit in the increment stage writes the SRAM.

Lane words
----------

A lane word is 32 bits. Its low half-word is taken from ``lane_dataL`` on a rising edge of ``lane_clkL`` at which ``lane_validL`` is 1, and its high half from ``lane_dataL`` on the falling edge that follows. ``lane_validL`` is sampled on rising edges only. A lane can carry one word per lane clock.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - type
   * - [27:20]
     - SPAD y (photon)
   * - [19:12]
     - SPAD x (photon)
   * - [11:0]
     - timestamp (photon)

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Action
   * - 0
     - photon
     - matched against the spot windows and counted
   * - 1
     - subframe end
     - marker, starts a subframe barrier
   * - 2
     - frame end
     - marker, starts a frame barrier
   * - 3
     - configuration write (lane 0)
     - ``[27:16]`` register address, ``[15:0]`` data
   * - 3 on lanes 1 to 7, and 4 to 15
     - reserved
     - dropped and counted in the reserved-word counter

Markers and configuration writes are control words. Lane L carries the SPADs of column band L (``x[7:5]`` equal to L). A photon on lane L is matched against the windows of the 24 spots of bands L-1, L and L+1 (those that exist), whatever its x.

Lane FIFO and drops
~~~~~~~~~~~~~~~~~~~

Each lane writes its words into an asynchronous FIFO of ``LANE_FIFO_DEPTH + 10`` entries (14 at the chosen depth of 4). The writer sees a slot that the core has read only about five lane clocks later, so six entries are an allowance for that round trip, and four more are reserved for control words. In the FIFO a type-3 word is a control word on every lane. Types 4 to 15 are written as photons, so beyond the photon limit they are dropped and counted in the lane's photon-drop counter.

- A photon is written only while the writer sees fewer than ``LANE_FIFO_DEPTH + 6`` entries in use. Otherwise it is dropped and counted in the lane's photon-drop counter.
- A control word may use every entry. One that meets a FIFO with all entries in use waits in a one-word holding register and is written at the first free slot. Photons that arrive meanwhile are dropped and counted.
- A control word that arrives while the holding register is full is lost, unless a slot frees on the same lane clock edge. The held word is then written and the new one takes the holding register, so a run of control words can keep the register occupied while photons behind it are dropped. A lost control word sets the control-loss flag of the next trailer.
- Rule for the sender: at most five control words may be outstanding on a lane (written but not yet read by the core), counted while the lane waits at a barrier too. A configuration burst is therefore at most four words, followed by a photon or a gap long enough for the core to read it.

With the lane read at full rate, no photon is dropped at any ``LANE_FIFO_DEPTH`` from 4 to 16. A lane whose core side stops reading keeps every photon for ``LANE_FIFO_DEPTH`` lane clocks (2.5 x ``LANE_FIFO_DEPTH`` core cycles) and drops the rest.

Lane states and barriers
~~~~~~~~~~~~~~~~~~~~~~~~

The core reads each lane FIFO at up to one word a cycle. Configuration words are read at that rate, and a photon or marker that follows one waits three cycles more, so that it meets the new values. What the core does with a word follows the lane's state.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Photon
     - Subframe end
     - Frame end
     - Configuration (lane 0)
   * - off
     - band enable bit 0
     - discarded
     - discarded
     - discarded
     - executed
   * - discarding
     - after the lane's reset, after a core reset, or when its band is enabled
     - discarded
     - discarded
     - lane waits to join
     - executed
   * - joining
     - read a frame end while discarding
     - not read
     - not read
     - not read
     - not read
   * - admitted
     - at a frame barrier while joining
     - counted
     - lane waits at the barrier
     - lane waits at the barrier
     - executed

Every discarded photon and marker is counted in the discard counter. Reserved words are counted in the reserved-word counter in every state. A lane that waits (joining, or admitted and at a marker) reads nothing until it is released.

A barrier is released when every admitted lane waits at a marker and the pipeline holds no hit.

- It is a frame barrier if any admitted lane waits at a frame end, otherwise a subframe barrier. Admitted lanes at different kinds of marker set the marker-mismatch flag of the next trailer.
- A frame barrier also waits until every discarding lane has joined, or until 64 core cycles have passed since the last admitted lane arrived (since the first lane joined, where no lane is admitted). Joining lanes are admitted at the frame barrier and released with it. So is a lane that joins after the barrier has formed, while its tracker or flush still runs.
- A subframe barrier leaves joining lanes waiting. It is not formed while no lane is admitted.

At a subframe barrier the tracker runs. At a frame barrier the tracker runs and then the flush. The lanes are released when these end. After each marker the sender keeps every lane idle for a guard interval, 96 lane clocks after a subframe end and 720 after a frame end. The guard avoids drops. Words sent in it are legal and wait in the FIFO like any others.

The guards are counted in lane clocks, but the work that they cover is counted in core cycles, so each belongs to one core clock:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Guard after a subframe end
     - Guard after a frame end
   * - 1.0625 GHz (0.941 ns), the specification's
     - 96 lane clocks
     - 720 lane clocks
   * - 1.2 GHz (0.833 ns), the faster grade
     - 86 lane clocks
     - 712 lane clocks

Both hold for a lane clock of 2.352 ns. A parent that runs the block at 1.2 GHz may keep the longer guards. The plan derives both pairs (section "Barrier, tracker and flush").

Matching and counting
~~~~~~~~~~~~~~~~~~~~~

Spot s (0 to 63) belongs to band ``b = s div 8``. Its window has a centre (cx, cy) and an enable. A photon at (x, y) lies in the window when the window is enabled and ``dx = x - cx`` and ``dy = y - cy`` are both within -2 to +2. Where windows overlap, the lowest spot number wins. A photon that lies in no window is dropped without a count.

A hit of spot s adds one to:

- time bin ``bin = ((timestamp - BIN_OFFSET) mod 4096) div 64`` of the spot's histogram, and
- the count of SPAD ``i = 5 (dy + 2) + (dx + 2)`` (0 to 24) of the spot's window.

Bins and counts are 16 bits and saturate at 65,535. A hit leaves its lane FIFO and reaches its histogram write within 8 core cycles when no other hit contends for its bank. Hits from several lanes to one bank are taken one a cycle in round-robin order. The order of hits within one histogram or count does not change the result, so it is free.

Storage
~~~~~~~

Bank k (0 to 7) holds the spots with ``(s + s div 8) mod 8 = k``, one of each band: in band b, bank k holds spot ``8 b + ((k - b) mod 8)``. Its histogram word at address ``{b, bin[5:2]}`` holds bins ``4 bin[5:2]`` to ``4 bin[5:2] + 3`` of that spot, bin ``4 a + f`` in bits ``[16 f + 15 : 16 f]``. Count pair p (0 to 3) holds the counts of banks 2p and 2p+1, the count of SPAD i of the spot of band b in bank k at address ``{k mod 2, b, i[4:2]}``, field ``i[1:0]``.

Configuration registers
-----------------------

Configuration writes are executed in lane 0's stream order, whatever lane 0's state, so a write takes effect for every later event on lane 0. A photon on another lane that the core reads four or more core cycles after the write also sees the new value. Earlier photons on other lanes may see either value. There is no read path: state is reported in the frame stream.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x000 + s (s 0 to 63)
     - ``WINDOW[s]``
     - [7:0] cx, [15:8] cy
     - cx = 32 (s div 8) + 16, cy = 32 (s mod 8) + 16
   * - 0x040 + w (w 0 to 3)
     - ``WINDOW_ENABLE[w]``
     - bit j enables spot 16 w + j
     - all 1
   * - 0x080
     - ``BAND_ENABLE``
     - [7:0], bit L enables lane L
     - 0xFF
   * - 0x081
     - ``BIN_OFFSET``
     - [11:0]
     - 0
   * - 0x082
     - ``FILTER_SHIFT``
     - [1:0], 0 to 3
     - 2
   * - 0x083
     - ``TRACKER_ENABLE``
     - [0] enable, [1] ``MIN_COUNT``
     - enable 1, ``MIN_COUNT`` 0

Other bits of these registers are ignored. A write to any other address is counted in the reserved-word counter. Writing ``WINDOW[s]`` also sets the spot's filtered position to the new centre. Clearing a lane's bit in ``BAND_ENABLE`` makes it off at once. Setting it makes an off lane discarding, so a lane enabled in mid-frame joins at the next frame barrier. Writing a bit that is already set changes nothing.

Tracker
-------

At each barrier the tracker reads and clears the 25 counts of every spot and forms ``C = sum c``, ``Sx = sum c dx`` and ``Sy = sum c dy``. The histograms are untouched. When bit 0 of ``TRACKER_ENABLE`` is 1 and C is not zero, the spot is updated as below, each axis alike. While ``MIN_COUNT`` is 1, C must also be at least 4. Otherwise its window and position stay as they are. Counts gathered before a ``WINDOW`` write are kept, and the next run takes them against the new centre.

1. The measured offset in 1/16 SPAD is ``q = sign(Sx) floor(16 |Sx| / C)`` (-32 to +32), and the measured position ``m = 16 cx + q``.
2. The position p is held in 1/128 SPAD, so that shifts up to 3 keep every fraction bit. With ``d = 8 m - p`` and k = ``FILTER_SHIFT``, p becomes ``p + d`` for k = 0 and ``p + sign(d) floor((|d| + 2^(k-1)) / 2^k)`` otherwise. p saturates to 0 to 32,767.
3. With ``e = p - 128 cx``, when ``|e| >= 64`` (half a SPAD) the centre moves to ``cx + sign(e) floor((|e| + 64) / 128)``.
4. A centre that moves is clamped so that the window's five columns stay inside bands b-1 to b+1: cx to ``[max(0, 32 (b - 1)) + 2, min(255, 32 (b + 2) - 1) - 2]`` and cy to ``[2, 253]``.

Rounding in steps 2 and 3 is symmetric, so a steady offset of +n/16 and one of -n/16 move the window after the same number of subframes. The tracker takes at most 192 core cycles.

``MIN_COUNT`` keeps a window still on fewer than four counts. At a ``FILTER_SHIFT`` of 2, one count at an edge column (``|dx| = 2``) gives ``q = 32`` and ``|e| = 64`` and moves the window one SPAD, so a spot with no return moves on a single dark count in any of the 16 SPADs on an edge row or column.

The tracker copies ``FILTER_SHIFT`` and both bits of ``TRACKER_ENABLE`` when a run starts, so a write takes effect at the next run. A write can arrive during a run, because an off or discarding lane 0 does not wait at the barrier and still executes its configuration words. In test mode the tracker takes ``MIN_COUNT`` as 0.

Frame stream
------------

At each frame barrier the flush sends one frame of 1,092 words on ``hist_data``. A word is transferred on a rising edge of ``dsp_clk`` at which ``hist_valid`` and ``hist_ready`` are both 1. Once ``hist_valid`` is 1, it and ``hist_data`` stay unchanged until the transfer. Frames have a fixed length and carry type codes in their header and trailer, so the receiver needs no framing pin.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header
   * - 1 to 1,024
     - histogram words, bank 0 address 0 to 127, then banks 1 to 7
   * - 1,025 to 1,088
     - position of spot 0 to 63
   * - 1,089 to 1,091
     - trailer words 0 to 2

The flush reads and clears every histogram word. Histogram word ``1 + 128 k + a`` is bank k's word at address a, as in Storage.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - [63:56]
     - 0xF0
   * -
     - [15:0]
     - frame number, 0 for the first frame after a core reset
   * - position
     - [63:56]
     - spot number s
   * -
     - [48]
     - window enable
   * -
     - [47:40], [39:32]
     - cy, cx
   * -
     - [30:16], [14:0]
     - position y, x in 1/128 SPAD
   * - trailer 0
     - [63:56]
     - 0xF1
   * -
     - [55:48]
     - flags: bit 0 abort, bit 1 loss, bit 2 control loss, bit 3 marker mismatch
   * -
     - [47:32]
     - reserved-word counter
   * -
     - [31:16]
     - discard counter
   * -
     - [15:0]
     - frame number
   * - trailer 1
     - [63:56]
     - 0xF2
   * -
     - [55:0]
     - photon-drop counters of lanes 3 to 0, 14 bits each, lane 0 in [13:0]
   * - trailer 2
     - [63:56]
     - 0xF3
   * -
     - [55:0]
     - photon-drop counters of lanes 7 to 4

A position word shows its spot in one state, as the flush reads it after this frame's tracker run. Where a ``WINDOW`` write has not yet reached the tracker's update of the spot, the word gives the written centre and 128 times it as the filtered position.

Unlisted bits are 0. The counters count from one trailer to the next, saturate, and are cleared when the trailer is formed, also for a frame that is not sent. Such a frame still uses up its frame number. A drop is counted once the lane writes its next word, so drops just before a barrier may be reported one frame later.

With ``hist_ready`` held at 1 the frame takes about 1,100 ``dsp_clk`` cycles, and the flush about 1,500 core cycles.

Resets
------

Each reset is taken through two flops of its own domain, so both its assertion and its release act on clock edges. A reset must be held for at least 16 cycles of its own clock. Each asynchronous FIFO resets through a handshake: the side in reset stops within two cycles of its clock, and clears its pointer only after the other side has stopped and cleared its own, so neither side ever reads an entry that was not written after the reset.

At power-up ``core_rst_n`` must be asserted before ``dsp_rst_n`` is released. The other resets may come in any order.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What resets
     - What the other domains see
   * - ``lane_rst_nL``
     - lane L capture and FIFO. Drops that the lane had not yet reported are lost.
     - lane L becomes discarding and leaves the barrier until it joins again. Words already in its FIFO are cleared without a count. Words that start on the first two rising edges of ``lane_clkL`` at which ``lane_rst_nL`` is sampled high are ignored, and from the third edge on they are accepted.
   * - ``core_rst_n``
     - all core state, registers to their reset values, each spot's filtered position to its reset centre, and a sweep of 128 cycles writes zero to every histogram and count word
     - every lane FIFO and the output FIFO's write side reset through their handshakes. Lane words are ignored until the sweep has ended and each lane's FIFO has reopened (within 16 lane clocks of the sweep's end). Lanes then discard until they join at a frame barrier. The dsp side is not reset: it completes the word on ``hist_valid``, pads the open frame with zero words to its full length and ends it with trailer words 0 to 2, every counter 0, the abort flag alone set, frame number as in its header. A loss flag not yet reported is cleared. The first frame end is sent no earlier than 617 lane clocks after ``core_rst_n`` is released, by which time the dsp side has padded a frame that the reset cut (1,092 ``dsp_clk`` cycles with ``hist_ready`` at 1).
   * - ``dsp_rst_n``
     - the histogram port and the output FIFO's read side
     - ``hist_valid`` is 0 from the second ``dsp_clk`` edge of the reset until the next frame's header. A flush in progress goes on reading and clearing the histograms but sends nothing. When a frame was cut short this way, or words of it were still in the output FIFO, the next frame's trailer has its loss flag set.

``hist_valid`` is 0 from the second ``dsp_clk`` edge of the reset through the first edge after its release, so ``hist_ready`` has no effect then. A frame whose last words are taken on the first two edges may still set the loss flag of the next trailer. After a core reset the first frame barrier sends a frame, with empty histograms where no lane was admitted before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two hits to one histogram or count word in consecutive cycles, same field or not
     - both counted, each field exactly once
   * - hits of several lanes to one bank in one cycle
     - one taken a cycle, round robin, the others wait in their lanes
   * - banks 2p and 2p+1 updating count macro p in one cycle
     - one taken a cycle, round robin, each bank has a queue of four updates and stalls when it is full
   * - a photon in several windows
     - the lowest spot number takes it
   * - configuration write against photons
     - as in Configuration registers
   * - configuration write against the tracker
     - configuration words behind a marker on an admitted lane 0 are read after the barrier is released. An off or discarding lane 0 does not wait, so its writes can land during a run. A ``WINDOW`` write during a run lands either before the tracker's update of that spot, which then starts from the written centre, or after it. The update never undoes it. A ``TRACKER_ENABLE`` or ``FILTER_SHIFT`` write takes effect at the next run, as in Tracker
   * - markers against photons
     - photons before a marker in a lane's stream are counted before the tracker runs, those after it in the next subframe
   * - a control word meeting a full FIFO
     - as in Lane FIFO and drops
   * - a flush against the depth processor
     - the flush waits for ``hist_ready``, and the lanes wait at the barrier until the flush ends
   * - a reset of one domain
     - as in Resets
