Saharsa-MPR integration notes
=============================

Saharsa-MPR is delivered as one flat hard block, ``saharsa_mpr``, in ASAP7. The die is 277.45 x 110.97 um (run 008), with one supply net of each kind (``VDD``, ``VSS``) and signals routed on M2 to M7. The block runs ``core_clk`` at 941 ps on the slow corner (SS, 0.63 V, 100 C), takes the eight lanes from the TDC array on its south edge and sends the frame stream to the depth processor from the east end of the same edge. What is seen at the ports is specified in the interface note (Saharsa-MPR interface). These notes add what the chip team needs beyond it.

Figures name the run that made them. Those that rest on the SRAM's typical-only view are marked as estimates.

Pins
----

Every wide interface sits on the south edge, on M5, west to east. Each lane keeps the TDC array's frozen order and is centred in its own eighth of the west 78% of the core, under its matcher, at a pitch of 0.48 um. The histogram port follows in the depth processor's order at a pitch of 0.576 um. The other edges carry only clocks, resets and scan, at a pitch of 0.864 um, on M5 on the north edge and on M4 on the west and east edges. The positions below are pin centres on run 008's die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Position (um)
   * - south
     - lane L (0 to 7): ``lane_dataL[0]`` .. ``lane_dataL[7]``, ``lane_clkL``, ``lane_validL``, ``lane_dataL[8]`` .. ``lane_dataL[15]``
     - M5
     - x = 11.39 + 26.64 L to 19.55 + 26.64 L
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

Every pin is moved onto a track of its layer, so a lane's position can differ from the formula by up to 0.05 um. The LEF view holds the exact shapes.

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
     - 288.0 to 326.6 ps (skew 38.6)
     - 185.6 to 214.0 ps (skew 28.4)
   * - ``dsp_clk``
     - east, south end
     - local, output FIFO read side and histogram port
     - 188.7 to 191.4 ps (skew 2.7)
     - 127.7 to 129.2 ps (skew 1.5)
   * - ``lane_clk0`` .. ``lane_clk7``
     - in the lane's pin row
     - local to the lane, its capture flops on branches of their own at the mux, in a fence at the lane's pins
     - 111.1 to 113.1 ps to the capture flops, spread at most 5.9 ps
     - 64.4 to 65.9 ps to the capture flops
   * - ``scan_clk``
     - west, centre
     - a buffer chain to each of the ten muxes, delayed so that every tree's registers are reached at one time
     - not measured by a check
     - not measured by a check

The ``core_clk`` and ``dsp_clk`` figures are the project's clock check on run 008's final layout (late arrivals with 5% derates, SS and FF Liberty, extracted parasitics), and the lane figures are the lane check on the same layout. The per-lane table is in the lane capture note (Lane capture margins).

What the parent must budget:

- ``core_clk`` times no port. Only the asynchronous ``core_rst_n`` and, in functional mode, the unused ``scan_out`` refer to it, so its insertion need not be balanced against any parent clock.
- ``dsp_clk`` times the histogram port. The port budgets count from the mean arrival of ``dsp_clk`` at the block's registers, and the Liberty views carry the arcs from the ``dsp_clk`` pin with that insertion in them. The depth processor's clock tree must be balanced to it at both corners.
- Each lane is source-synchronous and its budget stands at the pins, so the lane's own insertion is inside the block's share. The parent must bring ``lane_clkL`` and its 17 data and valid bits to the pins with the window that the TDC array promises, which in practice means routing each lane as a matched group.

Low skew inside the block does not make its insertion fit the parent's budget, which must be allocated at the boundary (Synthèse d'arbre d'horloge ASIC : construction et vérification, section "Distinguer latency et skew dans les rapports"). The parent must time the block with propagated clocks, from the views or from the netlist with its SPEF, never with ideal clocks on the block's pins (How does post-CTS STA differ from pre-CTS STA now that a real clock tree exists?, section "Technical Explanation").

Resets
------

The block has ten reset domains, each with an active-low reset port of its own: ``core_rst_n``, ``dsp_rst_n`` and ``lane_rst_n0`` .. ``lane_rst_n7``. Each is taken through two flops of its own domain, so both its assertion and its release act on that domain's clock edges, and a reset must be held for at least 16 cycles of its own clock. Every clock must run while any reset is asserted. There is no scan reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What the rest of the block does
   * - ``lane_rst_nL``
     - lane L's capture registers and FIFO, and drops the lane had not yet reported
     - the lane becomes discarding and rejoins at a frame barrier. Words in its FIFO are discarded. Words that start on the first two rising edges of ``lane_clkL`` after the release are ignored, and from the third they are accepted.
   * - ``core_rst_n``
     - all core state, the configuration registers to their reset values, and every histogram and count word (a sweep of 128 core cycles after the release)
     - every lane FIFO and the output FIFO's write side reset through their handshakes. The dsp side completes the word on ``hist_valid`` and pads the open frame with zero words to its full length, with the abort flag in its trailer.
   * - ``dsp_rst_n``
     - the histogram port and the output FIFO's read side
     - ``hist_valid`` is 0 from the second ``dsp_clk`` edge of the reset until the next frame's header. A flush in progress reads and clears the histograms but sends nothing, and the next frame's trailer sets its loss flag.

At power-up all ten resets must be asserted together from the start, with every clock running, and held together for at least 20 lane clocks (47 ns). The handshake phase of each asynchronous FIFO has no reset of its own. It takes a known value only while both sides of the FIFO are seen in reset together, and the overlap must outlast the reset's crossing into the other domain. This is the sequence that the four-state check of the final netlist covers (run 008): every reset low from the start for 20 lane clocks, then released one after another within a cycle of their clocks, ``core_rst_n`` first, then ``dsp_rst_n`` and the lane resets. Sequences in which the two sides of a FIFO are reset one after the other, or overlap for only a few cycles, leave a phase unknown and the FIFO closed (see Limitations). Once the block has been reset this way, each reset can be asserted alone at any time, as the table describes.

Configuration after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` is released, the sender must wait for the sweep and for the lane FIFOs to reopen. Lane words are ignored until the 128-cycle sweep has ended and each FIFO has reopened, which takes at most 16 lane clocks more. With the synchronizer's two cycles that is about 70 lane clocks at the nominal periods. Then:

1. Configuration writes go on lane 0. They are executed in lane 0's stream order whatever the lane's state, so they may be sent before any lane is admitted. Registers keep their reset values until written, so only the registers that change need a write.
2. Every lane sends a frame end. Each lane joins on it, and a frame barrier forms once every discarding lane has joined, or 64 core cycles after the first lane joined. The lanes are admitted there.
3. The first frame is sent, with empty histograms. The sender sends nothing on any lane for the guard of 720 lane clocks after the frame end, and photons count from then on.

Lane 0 must never have more than five control words outstanding (written into its FIFO but not yet read by the core), counted while the lane waits at a barrier too. A burst of configuration writes is therefore at most four words, followed by a photon or a gap long enough for the core to read them. A control word beyond the limit can be lost, which sets the control-loss flag of the next trailer. The register map and the guard intervals are in the interface note, sections "Configuration registers" and "Lane states and barriers".

Port budgets
------------

Every input is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, in both modes. The limits bind the same driver and load, so a stronger parent load or a weaker driver must be timed again at the parent. Sign-off times ports in two ways: against the pin for the lanes, and against the mean clock arrival at the block's registers for every other port.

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

.. list-table:: Shift mode (``test_mode`` 1, ``scan_en`` 1)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``scan_in[7:0]``, ``lane_data*``, ``lane_valid*``, ``hist_ready``
     - ``scan_clk``, 10 ns
     - input delay 0 to 4 ns
     - mean register arrival
   * - ``scan_out[7:0]``, ``hist_data[63:0]``, ``hist_valid``
     - ``scan_clk``
     - output delay 0 to 4 ns
     - mean register arrival
   * - resets
     - ``scan_clk``
     - held at 1 during shift. At most 600 ps from the pin to the first synchronizer stage, no hold relation
     - the pin
   * - ``core_clk``, ``dsp_clk``, ``lane_clk0`` .. ``lane_clk7``
     -
     - held at 0
     -

Sign-off's limits bind the lane windows (``lane_data*`` at 0.350 to 0.826 ns on both edges and ``lane_valid*`` at 0.350 to 2.002 ns, against the pin), the histogram port (``hist_ready`` at 0 to 0.550 ns, ``hist_data*`` and ``hist_valid`` at 0 to 0.500 ns), the clock periods and the uncertainty of 30 ps for setup and 8 ps for hold. The shift window of 4 ns is the block's own choice for the tester, since the specification sets none. The histogram port's budgets count from inside the block, so the parent must take the arcs from the Liberty view, not the raw delays above.

Scan
----

Every flop is a mux-D scan flop (``SDFH`` or ``SDFL``) on one of eight chains. In shift mode ``test_mode`` and ``scan_en`` are both 1 and every domain runs on ``scan_clk`` through its clock mux, at 100 MHz. The chains were stitched after the first global placement. Falling-edge flops come first, and the rest follow tree by tree from late to early clocks (core, dsp, the eight lane trees, then the lanes' word and capture registers), each tree in a serpentine over the die. The whole sequence is cut into eight equal chains, so each chain runs through one or more trees.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (run 008)
     - Functional trees, in chain order
   * - 0
     - 2,607
     - 128 falling-edge lane capture flops of all lanes, then ``core_clk``
   * - 1, 2
     - 2,607
     - ``core_clk``
   * - 3
     - 2,608
     - ``core_clk``
   * - 4
     - 2,607
     - ``core_clk``
   * - 5
     - 2,607
     - ``core_clk``, ``dsp_clk``, ``lane_clk0``, part of ``lane_clk1``
   * - 6
     - 2,607
     - ``lane_clk1`` to part of ``lane_clk5``
   * - 7
     - 2,608
     - ``lane_clk5`` to ``lane_clk7``, the lanes' word and rising-edge capture registers

In all 20,858 flops are on the chains. Each flop's scan input takes the previous flop's QN, so the data invert at every stage. The chain order with each flop's edge and the inverters before it is written by the placement stage (``build/layout/3_place/scan_chains.tsv``), and the scan shift check traces the chains of the final netlist afresh from ``scan_in`` to ``scan_out``. That check shifts a pattern through every chain of the final netlist with ``test_mode`` and ``scan_en`` at 1 and every reset held at 1, and it passed on run 008.

The scan clock reaches each of the ten muxes through a buffer chain of its own, and delay stages in the chains of the shallow trees bring every tree's mean arrival to the deepest one's at the fast corner. Shift is timed at SS and FF, and its hold margin is the tightest in the block (+3.3 ps at FF in run 009).

Capture is not a mode of the constraints. For a capture cycle ``test_mode`` stays at 1, ``scan_en`` goes to 0 for one or more ``scan_clk`` pulses and the resets stay at 1. The clock gates then follow their functional enables, since their test enable is ``scan_en``, and the SRAMs' read and write enables are no longer held off. The SRAMs are not on the chains and their contents are unknown after power-up until the core reset's sweep has written them, so capture patterns must treat SRAM read data as unknown. Paths under ``scan_clk`` with ``scan_en`` at 0 have not been timed by sign-off or by the flow, the crossings between the functional domains among them. The chip team must time such a capture mode before it uses the chains for anything beyond shift.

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

The parent connects to the 13 ``VDD`` and 13 ``VSS`` straps on M9, which run across the core height. Signals use M2 to M7 only, but the abstract blocks every layer that the block occupies, M8 and M9 included, so the parent routes around the block.

Sign-off's IR-drop check feeds each rail over the block's M9 pins and takes the workload run's power with 2 mW added for each SRAM, as the specification assumes. It read a static drop of 2.34% (16.4 mV) against the limit of 3% per rail (run 009). The drops of the block and of the parent's grid add, so the parent's share of the rail must leave room for this figure. The whole block drew 114.6 mW in the workload run, of which 94.3 mW in the SRAMs (run 009, an estimate, since the SRAM has only a typical view).

SRAM view
---------

The 12 SRAMs are the kit's ``fakeregfile_128x64`` (1R1W, 128 x 64, bit write mask). Its views limit what the block's figures mean:

- Its Liberty has a typical corner only, which the block uses at SS and FF alike with a derate of 10% each way on the macro's delays. Every setup and hold figure on a path through an SRAM is therefore an estimate, the worst functional setup slack (+28.9 ps at SS, run 009) among them.
- Its power figures come from the same typical view, and are estimates.
- It has no layout. The block's GDS holds it as an empty cell, and DRC and LVS of the block see it as a black box. The chip must replace it with a real macro of the same footprint and pins, and then time and check the block again.

Views
-----

``make views`` writes the hand-off views into ``build/views``. The layout views come from the final database of the layout flow, the timing views one corner a session from the functional constraints without their input drivers, which the parent's own cells replace.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``gds/saharsa_mpr.gds``
     - the chip's GDS merge. The SRAMs are empty cells
   * - abstract
     - ``lef/saharsa_mpr.lef``
     - floorplanning, placement and routing of the parent. Occupied layers are blocked whole
   * - netlist
     - ``verilog/saharsa_mpr.v``
     - parent simulation and flat timing, without power pins
   * - timing, SS
     - ``lib/saharsa_mpr_slow.lib``
     - parent setup timing, functional mode
   * - timing, FF
     - ``lib/saharsa_mpr_fast.lib``
     - parent hold timing, functional mode
   * - parasitics, SS and FF
     - ``spef/saharsa_mpr_slow.spef``, ``spef/saharsa_mpr_fast.spef``
     - flat timing of the parent with the block's netlist. The kit has one set of extraction rules, so both hold the same wires
   * - constraints
     - ``sdc/saharsa_mpr.func.sdc``, ``sdc/saharsa_mpr.shift.sdc``
     - the block's own constraints for each mode, for flat timing and for the parent's budgets

The constraint views source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places the port budgets at the mean register arrival, so a parent tool without that file must replace those lines with the clock and reference pin that they give.

The Liberty views cover the functional mode at SS and FF only. There is no typical view, no view of shift mode and no netlist with power pins, so shift timing at the parent and any check that needs supply pins must use the netlist and SPEF flat. Where the hold margin is small, as in shift mode, the parent should time the block flat rather than from the Liberty views.

Limitations
-----------

- The block is not signed off. Sign-off of run 008's layout (run 009) failed on clock-pin slew at the typical corner, 86.6 ps against 60 ps on 139 lane capture word registers.
- Hold in shift mode at FF is met by 3.3 ps and the data spread of lane 7 by 3.3 ps (runs 009 and 008).
- The handshake phase registers of the asynchronous FIFOs have no reset of their own. The FIFOs' four-state unit bench (``make unit-xprop``) starts them unknown and fails on the frozen RTL in three of four reset orders for the lane FIFO and two for the output FIFO, which is why the power-up sequence above keeps all resets asserted together.
- Capture mode is not timed, and the SRAM views are typical-only, as described above.
