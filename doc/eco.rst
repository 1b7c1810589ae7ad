Release 1.1: SRAM read data in scan capture
===========================================

This note describes release 1.1 (commit 2f44d2a). Its files in ``eco/``, its ECO stage and its make targets are no longer at HEAD, and release 1.1 is rebuilt from its own commit. Release 1.2 has the same change in the RTL and rebuilds the whole layout (the plan, Test and clock gating).

Release 1.1 is a functional ECO on the signed-off 1.0 layout. In 1.0 the 12 SRAMs are off the scan chains, and in a capture cycle their read data, unknown until a core reset's sweep has written them, reach the written-count register of every read-modify-write loop and the flush and tracker data registers. In 1.1 no SRAM read datum reaches a scan flop in capture, and functional mode is unchanged cycle for cycle. The interface note's Test mode section says what a capture now loads and what it leaves untested.

The change
----------

While ``test_mode`` is 1:

- the forward select of each bank and count pair is forced, so the increment takes the written-count register and never the SRAM word;
- the clock gates of the flush-data and tracker-data registers stay closed unless ``scan_en`` opens them, so those registers keep their shifted-in values in capture and still shift.

The RTL change is ``eco/test_mode.patch``. It adds a ``test_mode`` port to ``hist_bank`` and ``count_pair``, connects it at their 12 instances, and writes the two conditions as ``select_written = forward | test_mode`` and ``flush_enable = flush_pending & ~test_mode`` (``tracker_enable`` likewise). ``make eco-rtl`` applies it to a copy of ``rtl/`` in ``build/eco/rtl``, and ``make eco-synth`` synthesizes that copy as the reference for equivalence (63,041 cells). The 1.0 RTL and layout scripts are not edited, so ``make signoff`` still rebuilds the 1.0 layout exactly.

The ECO stage
-------------

``eco/scan_capture.tcl`` (``make eco-layout``) edits the routed 1.0 database that make rebuilt, ``build/layout/final/saharsa_mpr.odb``:

#. It times the database in both modes at both corners and reports the setup of each unit's loop and clock-gate enable.
#. It takes the fill out and locks every 1.0 cell.
#. It adds an inverter beside the ``test_mode`` port buffer, which drives ``eco_test_mode_n``, and a chain of four buffers along the die (at x = 45, 105, 165 and 225 um), each feeding the gates of its quarter and the next buffer.
#. On each forward register, whose scan flop has only QN, it puts an AND2 of QN and the inverted ``test_mode`` between the flop and its functional loads. The next flop's scan input stays on QN, and the stage stops if a buffer on QN leads to a scan input. The gate is an ``AND2x4`` for the 20 loads of banks 4 to 7 and an ``AND2x2`` for the 5 loads of the others.
#. On each flush and tracker clock gate it puts an ``AND2x2`` of the enable and the inverted ``test_mode`` beside the gate's ``ENA`` pin.
#. The legalizer places the 29 new cells in the nearest free sites. Repair runs with every 1.0 cell and net held, and found nothing to mend. The stage stops if any 1.0 cell was moved, resized or removed.
#. The wires of the touched 1.0 nets are removed, and the incremental global and detailed routes route them and the new nets. Fill goes back under the same names wherever no new cell stands.
#. It writes the database, DEF and netlist to ``build/eco/layout/final`` and times the result again. Both modes hold ``test_mode`` constant, which leaves the new tree without a slew in the timer, so the stage then lifts that case analysis and stops if any pin on the new cells' nets breaks a slew or capacitance limit.

The GDS, the views (``make eco-views``), the picture ``doc/layout_1.1.png`` with the new cells ringed (``make eco-picture``) and the design description of the patched RTL and bench (``make eco-design``) follow with the 1.0 flow's own recipes. Runs 020 to 022 give the stage's figures, and run 021 tells how the ``test_mode`` tree came to its form.

Proofs and tests
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
     - Bad input, which must fail
   * - sign-off's ``equiv`` (``signoff/saharsa_mpr_eco.toml``)
     - the ECO netlist equals the synthesized patched RTL with ``test_mode`` and ``scan_en`` at 0
     - (sign-off's own)
   * - ``make eco-equiv-test``
     - the ECO netlist equals the patched RTL with ``test_mode`` 1 and ``scan_en`` 0 held, registers paired by name and the 12 SRAMs compared at their input pins
     - ``make eco-equiv-test-bad``: the ECO netlist with its gates on ``scan_en``, and the 1.0 netlist
   * - ``make eco-equiv-1.0``
     - the ECO netlist equals the 1.0 netlist with ``test_mode`` 0, ``scan_en`` free, so shift is compared too
     - ``make eco-equiv-1.0-bad``: the gates on the complement of ``test_mode``
   * - ``make capture-sim``
     - four-state capture on the routed netlist with every SRAM read unknown: chains loaded, one capture, two more, chains shifted out, and no scan flop unknown
     - ``make capture-sim-1.0``: the 1.0 netlist, which must show unknowns in all three register groups
   * - ``make eco-bench``
     - every bench run and the capture run on the patched RTL (see the testbench note, Capture run)
     - ``make eco-bench-mutants``: eight mutants of the new gates and the 1.0 RTL
   * - ``make capture-timing``
     - a capture mode timed on the ECO layout at SS and FF, as an analysis
     - ``make capture-timing-bad``

The bad inputs of the equivalence runs pass only on the checker's verdict that the designs differ, never on a time-out or a crash. ``scripts/eco_rewire_gates.py`` writes the rewired netlists. It finds the cells that the ECO netlist adds to the 1.0 netlist and moves the gates' test-mode input to another port of the same polarity. Sign-off plants one of them as a fault: the 12 forward gates on ``scan_en``, which the capture simulation catches (192 written-count flops unknown after the first capture).

Capture timing
--------------

``constraints/capture.sdc`` runs every domain on ``scan_clk`` at 100 MHz through its clock mux, with ``test_mode`` at 1, ``scan_en`` at 0, the functional clocks held low and the shift mode's 4 ns tester window at the pins. ``scripts/capture_timing.tcl`` times the final DEF one corner a session with extracted parasitics and classes every endpoint's worst path by the units that launch and capture it. Chain hops into scan inputs are timed as well, in classes of their own, because the timer checks a scan input whatever the scan enable holds. Capture is not a sign-off mode, and sign-off has not timed it.

Figures
-------

Every figure of this section comes from the layout of run 022 and the commands named in the records of runs 020 to 023. The release 1.0 column of the capture rows comes from ``make capture-timing CAPTURE_DEF=build/layout/final/saharsa_mpr.def`` on run 017's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, moved, removed, resized (sign-off's frozen check)
     -
     - 29, 0, 0, 0
   * - nets routed again (the stage's count; sign-off's)
     -
     - 54; 58
   * - worst setup of the 12 loops at SS, the flow's timer
     - +190.1 ps (count pair 0)
     - +190.1 ps (count pair 0); bank 7 lost most, +210.3 to +198.7 ps
   * - worst clock-gate enable setup at SS
     - +438.6 ps (bank 0)
     - +407.3 ps (bank 1)
   * - worst hold through a new gate at FF
     -
     - +85.9 ps (bank 4's forward gate)
   * - scan flops unknown after one capture, after three
     - 960, 1,207
     - 0, 0
   * - capture mode, worst setup SS / FF
     - +333.4 / +474.0 ps
     - +333.5 / +474.0 ps
   * - capture mode, worst hold SS / FF
     - +13.8 / +13.0 ps
     - +13.8 / +13.0 ps
   * - capture mode, timed endpoints (hold), registers with a held clock
     - 43,841, 0
     - 42,263, 768
   * - capture mode, paths from an SRAM's read data into a register (hold)
     - 768 register inputs with a hold check (512 in the banks, 256 in the count pairs), +133.6 ps worst at SS and +156.1 ps at FF (estimates: the SRAM's view is typical only)
     - none
