Saharsa-MPR integration notes
=============================

Saharsa-MPR is delivered as one flat hard block, ``saharsa_mpr``, in ASAP7. The die is 277.45 x 110.97 um (run 017), with one supply net of each kind (``VDD``, ``VSS``) and signals routed on M2 to M7. The block runs ``core_clk`` at 941 ps on the slow corner (SS, 0.63 V, 100 C), takes the eight lanes from the TDC array on its south edge and sends the frame stream to the depth processor from the east end of the same edge. What is seen at the ports is specified in the interface note (Saharsa-MPR interface). These notes add what the chip team needs beyond it.

These notes describe release 1.5, the tape-out base of both grades. It is laid out from its RTL on the outline and pins of release 1.0. Figures name the run that made them. Most come from release 1.0's final layout (run 017, DEF sha256 9fe0f577d176f4da) and its whole sign-off (run 018). The hand-off views carry the release's own timing, and its sign-off figures are in the release notes (Saharsa-MPR release notes). Figures that rest on the SRAM's typical-only view are marked as estimates.

Pins
----

Every wide interface sits on the south edge, on M5, west to east. Each lane keeps the TDC array's frozen order and is centred in its own eighth of the west 78% of the core, under its matcher, at a pitch of 0.48 um. The histogram port follows in the depth processor's order at a pitch of 0.576 um. The other edges carry only clocks, resets and scan, at a pitch of 0.864 um, on M5 on the north edge and on M4 on the west and east edges. The positions below are pin centres, read from run 017's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Position (um)
   * - south
     - lane L (0 to 7): ``lane_dataL[0]`` .. ``lane_dataL[7]``, ``lane_clkL``, ``lane_validL``, ``lane_dataL[8]`` .. ``lane_dataL[15]``
     - M5
     - see the lane table below
   * - south
     - ``hist_valid``, ``hist_ready``, ``hist_data[0]`` .. ``hist_data[63]``
     - M5
     - x = 226.52 to 263.96
   * - north
     - ``core_clk``, ``core_rst_n``
     - M5
     - x = 138.25, 139.12
   * - east
     - ``dsp_clk``, ``dsp_rst_n`` (from the south end)
     - M4
     - y = 3.13, 4.00
   * - west
     - ``lane_rst_n0`` .. ``lane_rst_n7`` (from the south end)
     - M4
     - y = 3.13 to 9.18
   * - west
     - ``scan_in[c]``, ``scan_out[c]`` for chain c, each pair at the height of its chain's band of flops
     - M4
     - ``scan_in[0]`` .. ``scan_in[7]`` at y = 16.81, 28.86, 40.96, 53.00, 65.10, 77.15, 89.24, 101.34, each ``scan_out`` 0.86 above
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``, between the pairs of chains 3 and 4
     - M4
     - y = 58.62, 59.48, 60.35
   * - top
     - ``VDD``, ``VSS``: 13 straps each, 1.6 um wide, over the core height
     - M9
     - x = 6.16 + 21.6 k (``VDD``), 3.36 + 21.6 k (``VSS``), k = 0 to 12

Every pin is moved onto a track of its layer, so the lanes do not repeat at exactly one pitch:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``lane_dataL[0]``
     - ``lane_clkL``
     - ``lane_validL``
     - ``lane_dataL[15]``
   * - 0
     - 11.388
     - 15.228
     - 15.708
     - 19.548
   * - 1
     - 37.980
     - 41.820
     - 42.300
     - 46.140
   * - 2
     - 64.620
     - 68.460
     - 68.940
     - 72.780
   * - 3
     - 91.260
     - 95.100
     - 95.580
     - 99.420
   * - 4
     - 117.900
     - 121.740
     - 122.220
     - 126.060
   * - 5
     - 144.540
     - 148.380
     - 148.860
     - 152.700
   * - 6
     - 171.132
     - 174.972
     - 175.452
     - 179.292
   * - 7
     - 197.772
     - 201.612
     - 202.092
     - 205.932

The pins are where they were in run 008. The layout keeps release 1.0's die, rows and sites as fixed values, and ``make check-outline-pins`` holds its outline, its pins and their order to release 1.1's LEF, which equals 1.0's. The LEF view holds the exact shapes.

Clocks
------

Each functional clock port drives one buffer (``BUFx4f``) and the clock mux of its domain, which stands beside the pin. The tree of the domain starts at the mux, so the insertion below runs from the block's pin through the buffer, the mux and the tree. The mux is the ``clock_mux`` wrapper, mapped to plain gates since the kit has no clock-mux cell. It selects ``scan_clk`` while ``test_mode`` is 1 and the domain's own clock while it is 0. Because the mux is plain logic, ``test_mode`` must change only while the functional clocks and ``scan_clk`` are all low, to avoid a glitch on every tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Tree
     - Insertion, SS
     - Insertion, FF
   * - ``core_clk``
     - north centre
     - from the north centre across the die, the 24 SRAM clock pins on the register tree
     - 284.8 to 328.3 ps (skew 43.5)
     - 179.9 to 213.5 ps (skew 33.6)
   * - ``dsp_clk``
     - east, south end
     - local, in a region right above the ``hist_*`` pins that holds its 120 registers (histogram port and output FIFO read side)
     - 126.7 to 128.1 ps (skew 1.4)
     - 78.8 to 80.7 ps (skew 1.8)
   * - ``lane_clk0`` .. ``lane_clk7``
     - in the lane's pin row
     - local to the lane, all of its roots on one buffer beside the mux. The capture flops hang on branches of their own at the mux, in a fence at the lane's pins, and the lane's other registers (word register and FIFO write side) stand in a region right above the fence
     - 113.0 to 114.9 ps to the capture flops over the eight lanes, spread at most 4.8 ps
     - 65.1 to 66.8 ps to the capture flops, spread at most 5.2 ps
   * - ``scan_clk``
     - west, centre
     - a buffer chain to each of the ten muxes, with delay stages that set the trees' arrival in shift mode (see Scan)
     - not measured by a check
     - not measured by a check

The ``core_clk`` and ``dsp_clk`` figures are the project's clock check on run 017's final layout (late arrivals with 5% derates, SS and FF Liberty, extracted parasitics), and the lane figures are the lane check on the same layout. The per-lane table is in the lane capture note (Lane capture margins).

What the parent must budget:

- ``core_clk`` times no port. Only the asynchronous ``core_rst_n`` and, in functional mode, the unused ``scan_out`` refer to it, so its insertion need not be balanced against any parent clock.
- ``dsp_clk`` times the histogram port. The port budgets count from the mean arrival of ``dsp_clk`` at the block's registers, and the Liberty views carry the arcs from the ``dsp_clk`` pin with that insertion in them. The depth processor's clock tree must be balanced to it at both corners.
- Each lane is source-synchronous and its budget stands at the pins, so the lane's own insertion is inside the block's share. The parent must bring ``lane_clkL`` and its 17 data and valid bits to the pins with the window that the TDC array promises, which in practice means routing each lane as a matched group.

Low skew inside the block does not make its insertion fit the parent's budget, which must be allocated at the boundary (Synthèse d'arbre d'horloge ASIC : construction et vérification, section "Distinguer latency et skew dans les rapports"). The parent must time the block with propagated clocks, from the views or from the netlist with its SPEF, never with ideal clocks on the block's pins (How does post-CTS STA differ from pre-CTS STA now that a real clock tree exists?, section "Technical Explanation").

Resets
------

The block has ten reset domains, each with an active-low reset port of its own: ``core_rst_n``, ``dsp_rst_n`` and ``lane_rst_n0`` .. ``lane_rst_n7``. Each is taken through two flops of its own domain, so both its assertion and its release act on that domain's clock edges, and a reset must be held for at least 16 cycles of its own clock. Every clock must run while any reset is asserted. There is no scan reset, and the spare flops have no reset of their own (see Spare cells).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What the rest of the block does
   * - ``lane_rst_nL``
     - lane L's capture registers and FIFO, and drops the lane had not yet reported
     - the lane becomes discarding and rejoins at a frame barrier. Words in its FIFO are cleared without a count. Words that start on the first two rising edges of ``lane_clkL`` after the release are ignored, and from the third they are accepted.
   * - ``core_rst_n``
     - all core state, the configuration registers to their reset values, and every histogram and count word (a sweep of 128 core cycles after the release)
     - every lane FIFO and the output FIFO's write side reset through their handshakes. The dsp side completes the word on ``hist_valid`` and pads the open frame with zero words to its full length, with the abort flag in its trailer.
   * - ``dsp_rst_n``
     - the histogram port and the output FIFO's read side
     - ``hist_valid`` is 0 from the second ``dsp_clk`` edge of the reset until the next frame's header. A flush in progress reads and clears the histograms but sends nothing, and the next frame's trailer sets its loss flag.

At power-up each of the ten resets must be asserted at least once, for at least 16 cycles of its own clock, with every clock running. ``core_rst_n`` must be asserted before ``dsp_rst_n`` is released. The other resets may come in any order and need not overlap. From then on each reset can be asserted alone at any time, as the table describes.

This order matters because no register can tell at power-up that the core was never reset. Where ``dsp_rst_n`` is released first, the output FIFO's write side follows the read side's reset back to running, and the frame flush can send words from its power-up state. Such a frame can end with an ordinary trailer, which the depth processor cannot tell from a real one.

The handshake phase registers of the asynchronous FIFOs have no reset of their own. Each side of a FIFO steps its phase to a known value from its own reset and from the other side's reset as its own clock sees it, so both phases are known after the second of the FIFO's two resets, whichever side it was on. The write side of a lane FIFO is reset by ``lane_rst_nL`` and its read side by ``core_rst_n``. The output FIFO is written under ``core_rst_n`` and read under ``dsp_rst_n``. Every crossing between the domains passes through one of these FIFOs or a reset synchronizer, so the block's state is known once all ten resets have been applied with ``core_rst_n`` asserted before ``dsp_rst_n`` is released. The FIFOs' four-state unit bench shows this for each FIFO alone, on the RTL of commit a20dbca. It starts every register of the lane FIFO and of the output FIFO unknown and applies the write-side and read-side resets in four orders, each reset held for 24 cycles of its own clock:

.. list-table::
   :header-rows: 1

   * - Order
     - Resets
     - Lane FIFO
     - Output FIFO
   * - write side first
     - released 20 ns before the read-side reset is asserted
     - pass
     - pass
   * - read side first
     - as write side first, the other way round
     - pass
     - pass
   * - together
     - asserted together and held for 60 ns
     - pass
     - pass
   * - overlapping
     - write-side reset asserted four read-clock cycles before the read-side reset is released
     - pass
     - pass

In each order 24 words then pass through the FIFO in order and unchanged, with every output known. On the frozen RTL of commit 2da3d9c the same bench left a phase unknown in three orders for the lane FIFO and two for the output FIFO. The four-state check of run 017's final netlist covers one power-up sequence only, with all ten resets low from the start for 20 lane clocks (47 ns), then released one after another within a cycle of their clocks, ``core_rst_n`` first, followed by each reset alone in traffic. It found no unknown control output. Other orders that keep the rule rest on the unit bench. Its read-side-first order of the output FIFO releases ``dsp_rst_n`` before ``core_rst_n`` is asserted, which the rule forbids for the block: the FIFO's phases end known, but the frame flush behind its write side is not reset.

Configuration after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` is released, the sender must wait for the sweep and for the lane FIFOs to reopen. Lane words are ignored until the 128-cycle sweep has ended and each FIFO has reopened, which takes at most 16 lane clocks more. With the synchronizer's two cycles that is about 70 lane clocks at the nominal periods. Then:

1. Configuration writes go on lane 0. They are executed in lane 0's stream order whatever the lane's state, so they may be sent before any lane is admitted. Registers keep their reset values until written, so only the registers that change need a write.
2. Every lane sends a frame end. The first frame end is sent no earlier than 617 lane clocks after ``core_rst_n`` is released, by which time the dsp side has padded a frame that the reset cut (1,092 ``dsp_clk`` cycles with ``hist_ready`` at 1). Sent earlier, frame 0's flush waits behind the padding and the lanes are released late, so photons sent after the guard can be dropped. Each lane joins on the frame end, and a frame barrier forms once every discarding lane has joined, or 64 core cycles after the first lane joined. The lanes are admitted there.
3. The first frame is sent, with empty histograms. The sender sends nothing on any lane for the guard of 720 lane clocks after the frame end (712 where the core clock is the 1.2 GHz grade's, 0.833 ns), and photons count from then on.

Lane 0 must never have more than five control words outstanding (written into its FIFO but not yet read by the core), counted while the lane waits at a barrier too. A burst of configuration writes is therefore at most four words, followed by a photon or a gap long enough for the core to read them. A control word beyond the limit can be lost, which sets the control-loss flag of the next trailer. The register map and the guard intervals of both core clocks are in the interface note, sections "Configuration registers" and "Lane states and barriers".

Port budgets
------------

Every input is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, in every mode. The limits bind the same driver and load, so a stronger parent load or a weaker driver must be timed again at the parent. Sign-off times ports in two ways: against the pin for the lanes, and against the mean clock arrival at the block's registers for every other port.

.. list-table:: Functional mode (``test_mode`` 0, ``scan_en`` 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``lane_dataL[15:0]``
     - ``lane_clkL``, both edges
     - valid from 350 ps before to 350 ps after each edge (input delay 350 min, 826 max, 1,176 ps unit interval)
     - the pin
   * - ``lane_validL``
     - ``lane_clkL``, rising edge
     - valid from 350 ps before to 350 ps after each rising edge (input delay 350 min, 2,002 max from the previous rising edge)
     - the pin
   * - ``hist_data[63:0]``, ``hist_valid``
     - ``dsp_clk``
     - output delay 500 ps max, 0 min
     - mean register arrival
   * - ``hist_ready``
     - ``dsp_clk``
     - input delay 550 ps max, 0 min
     - mean register arrival
   * - ``scan_out[7:0]``
     - ``core_clk``
     - output delay 200 ps max, 0 min, never read by the parent in this mode
     - mean register arrival
   * - ``core_rst_n``, ``dsp_rst_n``, ``lane_rst_nL``
     - own domain
     - at most 600 ps from the pin to the first synchronizer stage, no hold relation
     - the pin
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_clk``
     -
     - held at 0
     -

.. list-table:: Shift mode (``test_mode`` 1, ``scan_en`` 1) and capture mode (``test_mode`` 1, ``scan_en`` 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``scan_in[7:0]``
     - ``scan_clk``, 10 ns
     - input delay 0 to 4 ns in shift, held at 0 in capture
     - mean register arrival
   * - ``lane_data*``, ``lane_valid*``, ``hist_ready``
     - ``scan_clk``
     - input delay 0 to 4 ns
     - mean register arrival
   * - ``scan_out[7:0]``, ``hist_data[63:0]``, ``hist_valid``
     - ``scan_clk``
     - output delay 0 to 4 ns
     - mean register arrival
   * - resets
     - ``scan_clk``
     - held at 1. At most 600 ps from the pin to the first synchronizer stage, no hold relation
     - the pin
   * - ``core_clk``, ``dsp_clk``, ``lane_clk0`` .. ``lane_clk7``
     -
     - held at 0
     -

Sign-off's limits bind the lane windows (``lane_data*`` at 0.350 to 0.826 ns on both edges and ``lane_valid*`` at 0.350 to 2.002 ns, against the pin), the histogram port (``hist_ready`` at 0 to 0.550 ns, ``hist_data*`` and ``hist_valid`` at 0 to 0.500 ns), the clock periods and the uncertainty of 30 ps for setup and 8 ps for hold. The tester's window of 4 ns is the block's own choice, since the specification sets none. The limits bind no clock period in capture either, so the sign-off configuration gives ``scan_clk`` there the 10 ns of shift. The histogram port's budgets count from inside the block, so the parent must take the arcs from the Liberty view, not the raw delays above.

Scan
----

Every flop of the synthesized netlist is a mux-D scan flop (``SDFH``) on one of eight chains. The 64 spare flops (``spare_*``) are the only other flops, and they are on no chain (see Spare cells). While ``test_mode`` is 1 every domain runs on ``scan_clk`` through its clock mux, at 100 MHz. In shift mode ``scan_en`` is 1 as well.

Which flops a chain holds is set after the first global placement. Falling-edge flops come first, and the rest follow tree by tree from late to early clocks (core, dsp, the eight lane trees, then the lanes' word and capture registers). The whole sequence is cut into eight equal chains, so each chain runs through one or more trees. Once the clock tree stands, each chain is stitched again by clock leaf. The registers on one leaf of the tree follow each other in a single run, and the runs come in the order that their first registers had. The chain keeps its last register, which drives ``scan_out`` and is never a synchronizer's first stage. A hop between two registers of one leaf meets hold without a buffer, so the hold buffers on scan hops fell from 2,994 in run 008 to 373 in run 017.

.. list-table:: Chains of run 017
   :header-rows: 1

   * - Chain
     - Flops
     - Leaf runs
     - Functional trees, in chain order
   * - 0
     - 2,607
     - 213
     - the 128 falling-edge capture flops of all lanes, then ``core_clk``
   * - 1
     - 2,607
     - 212
     - ``core_clk``
   * - 2
     - 2,607
     - 235
     - ``core_clk``
   * - 3
     - 2,608
     - 231
     - ``core_clk``
   * - 4
     - 2,607
     - 196
     - ``core_clk``
   * - 5
     - 2,607
     - 197
     - ``core_clk``, ``dsp_clk``, ``lane_clk0``, 470 flops of ``lane_clk1``
   * - 6
     - 2,607
     - 278
     - the other 285 flops of ``lane_clk1``, ``lane_clk2`` to ``lane_clk4``, 57 flops of ``lane_clk5``
   * - 7
     - 2,608
     - 198
     - the other 698 flops of ``lane_clk5``, ``lane_clk6``, ``lane_clk7``, then the lanes' word and rising-edge capture registers

In all 20,858 flops are on the chains, with 1,766 hops between clock leaves (run 017). Each flop's scan input takes the previous flop's QN, so the data invert at every stage. The tree stage writes the chain order, with each flop's edge and the inverters before it, to ``build/layout/4_cts/scan_chains.tsv``. The scan shift check traces the chains of the final netlist afresh from ``scan_in`` to ``scan_out`` and shifts a pattern through every chain with ``test_mode`` and ``scan_en`` at 1 and every reset held at 1. It passed on run 017's final netlist and on run 036's. It leaves out the unused spare cells and prints how many it left out.

The scan clock reaches each of the ten muxes through a buffer chain of its own. Delay stages bring the mean arrival of the ``core_clk`` and ``dsp_clk`` registers to one time at the fast corner, and the lane trees are aimed 45 ps earlier, so that the tester's inputs meet hold at the capture registers without buffers on the lane inputs. Delay can only be added, so a lane tree that is already late in its own right leads by less. In run 017 the tree stage estimated leads of 41, 29 and 8 ps for lanes 5, 6 and 7. Shift and capture are timed at SS, TT and FF. The hold margin of shift was +13.0 ps at FF in the flow's report of run 017, and +9.8 ps at FF in sign-off's reading of run 018 (``scan_in[2]`` into the scan input of a matcher register).

Capture
~~~~~~~

Capture is the third mode of sign-off, with its own constraints in ``constraints/capture.sdc``. ``test_mode`` stays at 1 and ``scan_en`` is 0 for one or more pulses of ``scan_clk`` at 10 ns, with the tester's window of 0 to 4 ns at the pins as in shift. The resets stay at 1. The clock gates then follow their functional enables, since their test enable is ``scan_en``, and the SRAMs' read and write enables are no longer held off. The parent times capture from the capture-mode Liberty and SDC of the hand-off views (see Views).

The SRAMs are not on the chains, and their contents are unknown after power-up until the core reset's sweep has written them. While ``test_mode`` is 1 the increment takes the written-count register and never the SRAM word, and the flush and tracker words keep their shifted-in values in capture (see the interface note, Test mode). A pattern tool therefore needs no mask for SRAM read data.

``make capture-sim`` shows this on the routed netlist, and ``make signoff`` runs it. It is a four-state simulation with every SRAM read unknown. It loads the chains with a pattern that opens every SRAM path, captures once and then twice more, and shifts the chains out. It fails if any scan flop is unknown after the first capture or after the two more, or if any bit shifted out is unknown. On release 1.0's netlist the same simulation found 960 scan flops unknown after one capture (192 written count, 512 flush data, 256 tracker data) and 1,207 after two more.

Capture tests the saturating increment and the forward path from the written-count register. It does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words, and faults there must be counted as untestable by scan.

Spare cells
-----------

The layout holds 55 islands of spare cells for metal-only ECOs, on a grid over the standard-cell area and outside the lane capture fences. Each island has 12 regular-Vt cells: inverters, NAND2, NOR2, AOI22, OAI22, XOR2, a buffer, a plain flop (``DFFHQNx1``) and the tie cell that holds every spare input low. Their outputs are open. Every spare instance is named with the prefix ``spare_``. The plan (Spare cells) gives the grid and the choice of cells.

The spare table (``spare_cells.csv`` among the hand-off views) lists every spare instance with its cell, island, placement (x and y in um, orientation), for a flop the clock port whose tree reaches it, and, for a spare that an ECO uses, the net that it drives. Every spare of release 1.5 is unused. An ECO takes only spares whose ``drives`` column is empty. The views note (Spare-cell table) describes the columns and how the clock is found.

Each spare flop's clock pin is a leaf of the clock tree of its region, so a register that an ECO builds from it sits on a balanced tree. No island falls in the small ``dsp_clk`` region, so a spare flop of its own, with its tie cell, stands on ``dsp_clk`` in the histogram port region, and one on each lane clock in that lane's FIFO region, outside the capture fences (``spare_dsp_clk_*``, ``spare_lane_clk0_*`` to ``spare_lane_clk7_*``). A fix that needs a new register on any functional clock can therefore be made in metal alone.

The spare flops are not scan flops and have no reset of their own. No test sets or observes an unused one, so its content is unknown, and the parent's tests must not read it. A register that an ECO builds from a spare flop is not tested by scan.

Power
-----

The block has one supply of each kind, ``VDD`` and ``VSS``, on a grid of its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018
     - row height 0.27
   * - M5
     - straps over the core
     - 0.12
     - 5.4
   * - M5
     - straps over each SRAM, crossing its M4 supply bars
     - 0.12
     - 1.08
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - straps
     - 1.6
     - 21.6
   * - M9
     - straps and block supply pins
     - 1.6
     - 21.6

The parent connects to the 13 ``VDD`` and 13 ``VSS`` straps on M9, which run across the core height. Signals use M2 to M7 only. The abstract blocks M1 to M7 over the whole block, gives the block's ten M8 straps as obstructions and leaves M9 free but for the supply pins, so the parent can route over the block on M8 and M9 between the straps.

Sign-off's IR-drop check feeds each rail over the block's M9 pins and takes the workload run's power with 2 mW added for each SRAM, as the specification assumes. It read a static drop of 2.30% (16.1 mV) on ``VDD`` and 2.26% (15.8 mV) on ``VSS``, against the limit of 3% per rail (run 018). The drops of the block and of the parent's grid add, so the parent's share of the rail must leave room for this figure. The whole block drew 114.5 mW in the workload run at the typical corner, of which 94.3 mW in the SRAMs (run 018). Both the power and the drop are estimates, since the SRAM has only a typical view.

SRAM view
---------

The 12 SRAMs are the kit's ``fakeregfile_128x64`` (1R1W, 128 x 64, bit write mask). Its views limit what the block's figures mean:

- Its Liberty has a typical corner only, which the block uses at SS and FF alike with a derate of 10% each way on the macro's delays. Every setup and hold figure on a path through an SRAM is therefore an estimate. The worst functional setup path of run 018 (+23.9 ps at SS, from a lane FIFO entry to the lane's reader) passes no SRAM.
- Its power figures come from the same typical view, and are estimates.
- It has no layout. The block's GDS holds it as an empty cell, and DRC and LVS of the block see it as a black box. The chip must replace it with a real macro of the same footprint and pins, and then time and check the block again.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views``, and ``make check-views`` times the block in a small parent from its LEF and Liberty against the block's own timing, in all three modes and, in functional mode, under each grade's core clock. The current release's LEF, Liberty and block constraint files, with each grade's functional SDC and the spare-cell table, are kept in ``handoff/1.5``. Earlier releases' files stay in ``handoff/lef`` and ``handoff/lib`` (release 1.0), ``handoff/1.1``, ``handoff/1.2``, ``handoff/1.3`` and ``handoff/1.4``. The hand-off views note (Hand-off views) describes each view, the conventions of the timing model and the check in detail.

.. list-table::
   :header-rows: 1

   * - View
     - Files under ``build/views``
     - Use
   * - layout
     - ``gds/saharsa_mpr.gds``
     - the chip's GDS merge. The SRAMs are empty cells
   * - abstract
     - ``lef/saharsa_mpr.lef``
     - floorplanning, placement and routing of the parent. M1 to M7 are blocked whole, M8 holds the straps as obstructions and M9 is open but for the supply pins
   * - netlists
     - ``verilog/saharsa_mpr.v``, ``verilog/saharsa_mpr_power.v``
     - parent simulation and flat timing, without and with supply pins
   * - timing, functional mode
     - ``lib/saharsa_mpr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - parent timing at SS, TT and FF
   * - timing, shift mode
     - ``lib/saharsa_mpr_shift_slow.lib``, ``_shift_fast.lib``
     - parent timing of the scan ports at SS and FF
   * - timing, capture mode
     - ``lib/saharsa_mpr_capture_slow.lib``, ``_capture_fast.lib``
     - parent timing of the tester's ports in capture at SS and FF
   * - parasitics
     - ``spef/saharsa_mpr_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - flat timing of the parent with the block's netlist. The kit has one set of extraction rules, so all three hold the same wires
   * - block constraints
     - ``sdc/saharsa_mpr.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - the block's own constraints for each mode, for flat timing
   * - parent constraints
     - ``sdc/saharsa_mpr.parent_func.sdc``, ``.parent_shift.sdc``, ``.parent_capture.sdc``
     - fragments that apply each mode's case analysis to the block's instance
   * - spare cells
     - ``spare_cells.csv``
     - the spare instances for a metal-only ECO (see Spare cells)

On the views of run 036 the check compared 3,896 figures, in both grades' functional modes, shift and capture, and found the largest difference 0.917 ps, against a tolerance of 2 ps. The hand-off SDC of each mode stands alone. The mode's constraints take each port budget's clock from ``at_mean_arrival``, which places the budget at the mean register arrival, and the views' SDC gives it written out as the clock and the reference pin that it names on the final layout (see the views note, Block constraints). Where the hold margin is small, as in shift mode, the parent should time the block flat rather than from the Liberty views.

Limitations
-----------

- The release is rebuilt by ``make signoff`` at its commit, which lays the block out from its RTL and signs it off in both grades in the functional, shift and capture modes. Its result is in the release notes. Each earlier release is rebuilt by checking out its own commit and running ``make signoff``.
- Hold is thin. The worst slack is +10.5 ps at FF in all three modes (a tracker divider's scan input), and +18.8 ps in shift and capture at SS (run 036).
- Two mutant survivors of the testbench stay open. Mutant 29 lets lane 4 accept a word one lane clock earlier after a core reset, and mutant 104 lets the histogram port take one more word into its output register in the first cycle of a dsp reset. Both differ from the design only where the interface leaves the outcome free (the edge at which a lane FIFO reopens, ``hist_data`` while ``hist_valid`` is 0), and neither is proved equal to the design.
- The SRAM views are typical-only, with the limits given under SRAM view.
- Capture leaves the SRAM's read-data paths untested, as described under Scan.
- The spare flops have no reset of their own and are on no chain, as described under Spare cells.
- The layout's netlist has 63,062 cells at synthesis and 73,759 after routing (run 036). At synthesis that is about a quarter above the plan's 50,000, and the core grew with it to 273.13 x 106.65 um against the plan's first estimate near 230 x 92 um.
