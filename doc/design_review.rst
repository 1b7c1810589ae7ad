Design review
=============

The plan was reviewed twice against the requirements, and each finding was recorded with its failing case. Rows R1 to R11 are the findings of the first review and rows S1 to S3 those of the second. Rows E1 to E5 are the findings of the review of release 1.1, an ECO on the signed-off 1.0 layout that keeps SRAM read data out of the scan flops in capture. The fixes are in the plan and the interface note, and the last column names the testbench run or flow run that covers the case. Rows E1 to E5 name the files and targets of release 1.1 (commit 2f44d2a), which HEAD no longer has. The reviews of releases 1.2 and 1.3 follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Hits to bins 20 and 21 of one bank word in consecutive cycles. Forwarding the whole replicated write word makes bin 21 read 102 where it should read 8. The centre SPADs 12 and 13 of a count word fail alike.
     - high
     - Forward bit by bit under the previous write mask.
     - bench run ``test=fields`` (bank and count pair)
   * - R2
     - At depth 4 the pointer round trip (4 to 6 lane words) leaves the writer seeing a full FIFO at full rate, so one word in five is dropped. A 12-entry ring with a 5-bit Gray count changes three bits at the wrap.
     - high
     - Storage of ``LANE_FIFO_DEPTH`` plus a six-entry round-trip allowance, on an even ring whose Gray code changes one bit at the wrap. Flags straight from the second synchronizer stage.
     - bench runs ``test=workload``, ``test=drift`` and ``test=stall`` at the built depth of 4; the lane FIFO unit bench ``tb/unit/lane_fifo_depths_tb.sv`` (``make unit-fifo``) at depths 4, 6, 8 and 16; every bench run at depths 8 and 16 (``make bench-depths``)
   * - R3
     - A subframe marker meets lane 3's full FIFO and is dropped like a photon. The other lanes then pair different subframes at every later barrier.
     - high
     - Control words are never dropped. A one-word holding register takes a control word that meets a full FIFO.
     - bench runs ``test=fullfifo`` and ``test=holding``
   * - R4
     - A lane reset released 5 ns before a marker, or lanes reopening apart after a core reset, make the barrier wait a whole subframe for a marker that was lost.
     - high
     - A lane takes part in barriers only once admitted. It discards until it reads a frame end and is admitted at that frame barrier.
     - bench runs ``test=join`` and ``test=resets``
   * - R5
     - With bank = s mod 8 a floor in spot rows 6 and 7 puts 1.01 updates per cycle on count macro 3 at full rate. Its queue fills and every lane backs up.
     - high
     - Bank = (s + s div 8) mod 8, one spot of each band in each bank.
     - bench run ``test=drift`` (rows 6 and 7 at 1.38 times the rate)
   * - R6
     - Position held in 1/16 SPAD and updated by a truncating shift: a steady +8/16 offset never moves the window at shift 2, and -8/16 moves it after six subframes.
     - medium
     - Three extra fraction bits (the largest shift), symmetric rounding before the half-SPAD test.
     - bench run ``test=tracker``
   * - R7
     - A lane reset clears the write pointer before the core side knows, so the core reads eleven stale words, among them an old configuration write. A core reset in mid-flush either withdraws ``hist_valid`` or leaves the frame without its end.
     - medium
     - Two-way reset handshake on every asynchronous FIFO. The dsp side survives a core reset, pads the open frame and ends it with an abort trailer.
     - bench run ``test=resets``
   * - R8
     - ``lane_valid`` counted from the rising edge allowed 1.526 ns from pin to flop where 0.350 ns is real.
     - medium
     - The limits hold ``lane_valid*`` to 0.350 to 2.002 ns from the previous rising edge.
     - sign-off sdc and slack checks on the lane inputs
   * - R9
     - A ``hist_last`` pin is not in the depth processor's frozen pin order.
     - medium
     - No framing pin. Frames have a fixed length of 1,092 words with type codes in the header and trailer.
     - every bench run frames the stream by length and type codes, ``test=resets`` after dsp resets and an aborted frame
   * - R10
     - The throughput goal has no headroom: a window counted from the first word, a slower lane clock or markers in the window read 3,199.
     - medium
     - Photon hits only, lanes at exactly 2.352 ns, a steady window of at least 20,000 core cycles, every drop counter zero.
     - bench run ``test=workload`` and the sign-off goal
   * - R11
     - The cell limit of 100,000 lets synthesis hold up to 150,000 cells.
     - low
     - Not changed: the limit is a ceiling against gross error. The depth is chosen to come nearest 50,000 cells, and the outline at 53% starting utilization bounds the area.
     - first synthesis in the runs record, floorplan check
   * - S1
     - Lane 0's FIFO is full under bank contention. A configuration word takes the holding register and the subframe marker behind it has nowhere to go, so lanes 1 to 7 pair marker m with lane 0's m+1.
     - high
     - Four FIFO entries are reserved for control words, besides the holding register, and lane 0 may have at most five control words outstanding. A control word lost beyond that is flagged in the trailer.
     - bench runs ``test=fullfifo`` and ``test=holding``
   * - S2
     - A lane reset asserted asynchronously reaches synchronous-reset pointer flops inside their setup window while the pointer steps from 0111 to 1000, so the Gray pointer jumps and the core reads unwritten entries.
     - high
     - Reset assertion is synchronized as well as release, through two plain flops in each domain.
     - structure of ``reset_sync`` and the sign-off crossings check; the four-state unit bench ``tb/unit/fifo_xprop_tb.sv`` (``make unit-xprop``), which applies the two resets of each FIFO in four orders from all-unknown registers. The bench and RTL simulation cannot show a setup-window hazard.
   * - S3
     - Configuration sent after a core reset, before the first frame end, is discarded by the admission rule, so the block runs with reset windows.
     - medium
     - Lane 0's configuration words are executed whatever the lane's state. Before admission only photons and subframe markers are discarded.
     - bench run ``test=join``
   * - E1
     - The written-count register of all 12 loops changes, and its new fan-in cone is the whole loop (field select, forward mux, increment). Copying the changed registers' cones adds about 100 cells a loop in leftover sites, while the 1.0 loop stays locked beside the SRAM pins, so the one-cycle loop gains delay that only buffering and sizing could repair.
     - high
     - The ECO edits the routed database directly: one AND gate on each forward-select net and one on each flush and tracker clock-gate enable, 24 gates, with an inverter and two buffers for ``test_mode``. The loop's data path is not touched.
     - ECO stage ``eco/scan_capture.tcl`` (run 020): setup of the 12 loops at SS 190.3 ps worst after the ECO against 190.1 ps before, the largest loss 11.3 ps in bank 7; sign-off's frozen check
   * - E2
     - Sign-off's equivalence compares the inserted scan in functional mode only, so gates wired to ``scan_en`` instead of ``test_mode`` pass both equivalence runs, and a bench held in test mode sees nothing, since ``scan_out`` is tied low in the RTL.
     - medium
     - An own equivalence run with ``test_mode`` 1 and ``scan_en`` 0 held, the SRAM inputs included. A bench run in test mode whose written counts are flushed afterwards in functional mode, with checks on the held registers.
     - ``make eco-equiv-test`` and its bad inputs (``make eco-equiv-test-bad``: the gates on ``scan_en``, and the 1.0 netlist); bench run ``test=capture`` and ``make eco-bench-mutants``; ``make capture-sim`` and ``make capture-sim-1.0``
   * - E3
     - A cone copy leaves the 1.0 loop cells dead and sweeping them removes start cells. A resized 1.0 driver overlaps its locked neighbours or moves. Excepting only the new cells from the frozen check covers neither.
     - medium
     - No 1.0 cell is moved, removed or resized. Every 1.0 cell is locked while the new ones are placed, every 1.0 cell and net is held during repair, and the stage stops if a 1.0 cell changed. Fill is taken out and put back under the same names. No exception is listed.
     - sign-off's frozen check of ``signoff/saharsa_mpr_eco.toml``, with goals of 0 cells moved and removed and at most 100 added (run 020: 27 added, 0 moved, removed or resized)
   * - E4
     - ``hist_bank``, ``count_pair`` and the SRAM wrapper have only ``scan_en``, and the top connects ``test_mode`` to the clock muxes alone. A gate on ``scan_en`` is 0 in capture, and the written count stays unknown plus one.
     - low
     - The patch adds a ``test_mode`` port to ``hist_bank`` and ``count_pair`` and connects it at their 12 instances.
     - ``make capture-sim`` and ``make eco-equiv-test``
   * - E5
     - With the forward select forced, the field select and the SRAM word's path into the mux reach no scan flop, and closed clock gates leave the read-data wires into the flush and tracker words untested. A stuck-at fault on bit 0 of the stored field stays undetectable.
     - medium
     - The aim is restated: no unknown in capture, the increment and forward path testable from the written-count register, the field select and read-data wires listed as untested. A controllable bypass word would need a register, since a combinational bypass from the write data closes a loop through the increment.
     - the interface note's Test mode section and the integration notes' Scan section

Release 1.2 plan review
-----------------------

Release 1.2 is a full rebuild with the test-mode change in the RTL, capture as a third sign-off mode and spare cells, on 1.0's outline and pins. The review worked cases through the plan's release 1.2 part, the locked limits and the released project. The function of the change held, and so did hold in capture, the capture period, the port skew in capture and the parent's abstract. The findings concern how the three changes meet the existing checks and flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Capture holds ``scan_en`` at 0, so sign-off searches it for crossings, which it does not do in shift. Its constraints make the ten raw resets asynchronous inputs, and each reaches the first stage of its synchronizer. The only crossing entry for them lists ``func``, so in capture the ten crossings are unlisted and the run fails.
     - medium
     - The crossing entry of the raw resets in the sign-off configuration lists the modes ``func`` and ``capture``.
     - the crossings check of the 1.2 sign-off in ``func``, ``shift`` and ``capture`` (11 of 11, runs 026 and 027)
   * - T2
     - About 60 spare flops out of scan make the floorplan check stop on flops that are not scan flops, the scan shift and capture simulations stop on the chain count, and one-to-one register pairing in equivalence finds no RTL partner.
     - medium
     - Every spare carries the prefix ``spare_``, listed in the spare table. The project's checks, simulations and equivalence copies leave out exactly those instances and print how many. An equivalence run also needs every register paired, because the checker passed a netlist with an unpaired spare flop.
     - ``check-floorplan-spare-renamed``, ``check-scan-spare-renamed``, ``check-xprop-spare-renamed``, ``equivalence-spare-renamed``, ``capture-sim-spare-renamed``, ``test-mode-equiv-spare-renamed``, each on a copy with one spare flop renamed out of the prefix, runs 026 and 027
   * - T3
     - At HEAD the path of the 1.0 netlist holds 1.2's netlist, so the capture simulation that must fail on 1.0 finds no unknown. The script that rewired 1.1's ECO gates finds none in a full rebuild, since synthesis folds the gates, and exits, which is no catch for the planted fault. Dropping these bad inputs would bring back E2.
     - medium
     - Bad inputs are built from 1.2's own netlist (``scripts/rewire_test_mode.py``). Every ``test_mode`` load except the clock-mux selects is moved onto ``scan_en``, and for the functional comparison onto the complement of ``test_mode``.
     - ``test-mode-equiv-bad``, ``capture-sim-bad``, ``equivalence-bad-test-mode``, sign-off faults ``test_mode_loads_on_scan_en`` (capture simulation), ``test_mode_loads_on_scan_en_synth`` (capture run in gate simulation) and ``test_mode_loads_on_not_test_mode_synth`` (netlist comparison), runs 026 and 027
   * - T4
     - Every mode holds ``test_mode`` constant, so the flow's timer leaves its slew out while sign-off checks every pin. In 1.1 one branch reached 334 ps against the 320 ps limit that way. In 1.2 the net has about 34 loads along the north band, up to about 250 um from its pin.
     - medium
     - The flow builds the ``test_mode`` and clock-gate-enable trees. After routing, ``flow/test_nets.tcl`` checks every pin of the ``test_mode`` and ``scan_en`` nets at each corner with their case analysis lifted, and stops on any pin over its limit.
     - the test-net check of the 1.2 layout (worst 243.1 ps at SS, run 026; it stopped run 024 on 37 and then 227 pins), ``check-test-nets-bad`` (stops on the net as synthesis left it, 47 pins over)
   * - T5
     - The floorplan solves the die from the synthesized area at 53%. Run 017's core solves to 395.43 rows, so a netlist about 5 um2 larger gives 396 rows and a 278.10 x 111.24 um die. Every pin moves, and the 31,000 um2 goal still passes.
     - low
     - The floorplan takes 1.0's 395 rows and 5,058 sites as fixed values (``core_rows`` and ``core_sites`` in the flow settings). The starting-utilization check stays on the new netlist.
     - the outline line of the floorplan stage (53.12%, 395 rows, 5,058 sites), ``check-outline-pins`` against release 1.1's LEF, ``check-outline-pins-bad``, runs 026 and 027

Release 1.3 plan review
-----------------------

Release 1.3 closes the same block at a 1.2 GHz core clock (0.833 ns) on one drop-in layout that signs off in both grades. The review read the requirements, the plan with its release 1.3 part, the locked limits and the released project, and worked cases through them. The SRAM budget at 0.833 ns (508 ps), the throughput figure (2,833 against a goal of 2,830), the tracker time (178 ns, 76 lane clocks), the SRAM's minimum period, the 600 ps crossing bound and the lane FIFO's stall tolerance (11.3 core cycles) held. The findings concern the outline's room, the cases that judge the grade, the specification's configuration and the IR drop.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The outline is fixed at a core of 29,129.5 um2, and the floorplan and cell checks allow a starting utilization of 53% plus or minus 0.5. Release 1.2 starts at 53.12%, which leaves about 111 um2. A timing-driven synthesis at 0.833 ns spends that room on upsizing, and a matcher stage of 40 bits per lane (117 um2) alone gives 53.52% and fails both checks.
     - high
     - Synthesis stays at 1.2's constraints unless a trial at 0.833 ns fits; the grade is closed in placement, the clock tree and repair. The flow's functional SDC is the grade's (``LAYOUT_FUNC_SDC``), synthesis keeps ``constraints/func.sdc`` (plan, "One layout for two grades").
     - the trial synthesis at 0.833 ns (53.51%, runs, record 030); the 1.3 layout on 1.2's netlist at 53.12% (run 032, ``check-cells``, ``check-outline-pins``)
   * - G2
     - The model writes every case with a 941 ps core clock, and the resets run's reset windows follow the 128-cycle sweep. On 1.2's RTL with the core at 0.833 ns the bench passed 10 of 11 runs; the resets run stopped at ``fields sum to 767, expected 520 to 736``. No case sends with the grade's shorter guard, and cases written during closure would judge the grade by files written beside the design change.
     - high
     - The generator takes the core period (``model/gen_cases.py --core-ps 833``) and writes the grade's cases, one run with the shorter guard, into ``tests/cases/1200mhz``. They ran on 1.2's unchanged RTL and were then locked with the bench, before any layout change.
     - the grade's bench on 1.2's RTL (12 of 12 runs, run 029); the grade's sign-off's ``lock``, ``design`` and ``bench`` on 1.3 (run 032)
   * - G3
     - The specification's configuration compares ``handoff/1.2``, whose spare table and SDCs name 1.2's layout, and its recorded setup slack (20.5 ps) differs from a layout closed at 0.833 ns by far more than 2% of the period.
     - low
     - The limits stay. Both configurations' ``[[rebuilt]]`` entries move to ``handoff/1.3``, with the grade's functional SDC beside the specification's, and both record their figures from the 1.3 layout.
     - both configurations' whole sign-offs of 1.3 with ``rebuilt`` and ``record`` (run 032)
   * - G4
     - Sign-off takes power from the workload at each configuration's core period, so the two grades give two IR drops. Scaling all of 1.2's 16.5 mV by 941/833 gives 18.6 mV (2.67%), not the 2.5% first written.
     - low
     - The grade's figure binds; the plan quotes 2.67% as the upper estimate.
     - the grade's sign-off of 1.2's layout (2.61%, run 030) and of 1.3 (run 032), *est.*

Release 1.4 plan review
-----------------------

Release 1.4 adds ``MIN_COUNT`` (bit 1 of ``TRACKER_ENABLE``) as a metal-only ECO on release 1.3's routed layout. The review read the requirements, the plan with its release 1.4 part, the register map and tracker rules, the configuration, tracker and engine RTL, the spare-cell settings and table, the project's scan and capture scripts, the locked cases and both sign-off configurations. The reason's arithmetic (q = 32, d = 256, a step of 64 and ``|e| = 64`` at a filter shift of 2), the width of C (21 bits, so ``C[20:2] != 0`` is exactly C >= 4), the locked cases (0x083 written with 0x0000 and 0x0001 only), the spare flops' clock (``core_clk`` in the middle rows), the single test-mode gate, the frozen keep list without ``logic``, and a ``mincount`` run beside the locked bench held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The shift, capture and four-state simulations keep every cell that they do not leave out, and stop on a kept flop without a scan input. A used spare flop is such a flop, and a used gate with an input left on its island's tie net reads a cell that the checks drop.
     - high
     - The checks read the spare table of 1.4, leave out exactly its unused spares (a tie cell stays while its net feeds a kept cell), accept the two used spare flops as plain flops by name (``eco/min_count_registers.csv``), since a metal-only change cannot add a scan flop, and stop on any other plain flop and on a kept cell that reads an unused spare.
     - ``check-scan``, ``check-xprop``, ``capture-sim`` and ``test-mode-equiv`` on the ECO netlist, each with a renamed spare flop and a kept cell on an unused spare's output as bad inputs (run 034)
   * - M2
     - With lane 0 off or discarding, lanes 1 to 7 reach a subframe barrier and the tracker runs, while lane 0 still executes its configuration words. A write of 0x083 during the run would split it: spots past stage 0 use C not zero and later ones C >= 4.
     - high
     - The tracker takes a run copy of the bit at the start of a run, beside its copy of bit 0 (the second spare flop and an AOI22 as the hold mux).
     - the ``mincount`` run, in which an off lane 0 clears and sets the bit during runs and each write acts from the next run (run 034)
   * - M3
     - The equivalence tool pairs registers by name, and the project's recipes fail unless every register is paired. The reference names the RTL register and the netlist a spare flop, and renaming the instance in the database would break the frozen placement, tree and zero goals.
     - medium
     - The equivalence copies rename each used spare flop to its register's synthesized name. The proof against 1.3 takes the run copy's flop out of a copy and holds its QN net at 1, so ``MIN_COUNT`` reads 0.
     - the test-mode equivalence on the ECO netlist; ``make eco-equiv-1.3`` (21,220 registers paired) and its bad input with the net at 0 (run 034)
   * - M4
     - The RTL tests only ``divisor != 0``. A 19-input OR of two-input spares would cost about 18 gates an engine, while an island holds six two-input gates and about five islands lie within 30 um of the tracker. Each low divisor bit also gains a load on tracker paths, the largest class of misses at 0.833 ns on 1.2's layout.
     - high
     - The ECO was sized from 1.3's routed netlist before the stage was written. Bits 0 and 1 enter each engine's zero tree at one cell, so the low bits' term is gated with the run copy at two gates an engine. 16 spare cells in 7 named islands, and the touched nets were timed at 0.833 ns on global routes before the detailed route.
     - the sizing in run 034's record; the ECO stage's timing of the touched nets; both grades' sign-offs (run 034)
   * - M5
     - Three planted faults patch ``rtl/`` and build nothing. With 1.4's RTL kept only as a patch applied to a copy, the bench would read the copy, pass with each fault in place, and the ``faults`` check would fail at release.
     - high
     - ``rtl/`` holds 1.4's RTL. make applies ``eco/min_count.patch`` in reverse to a copy for 1.3's synthesis, which is byte for byte 1.3's netlist, so the layout rebuilds to DEF ``c6570607``.
     - the planted faults of both configurations; the rebuild's sha256 check in the ECO stage (run 034)
