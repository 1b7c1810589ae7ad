Saharsa-MPR release 1.0
=======================

Release 1.0 hands over ``saharsa_mpr``, the spot-tracking macropixel router, as one flat hard block in ASAP7 for 1.0625 GHz at the slow corner. It contains the RTL and its testbench, the constraints of both modes, the layout flow from synthesis to GDS, the sign-off configuration and the hand-off views that ``make views`` writes. How the chip places, connects, times, resets, tests and powers the block is in the integration notes (Saharsa-MPR integration notes).

This is a draft. The fields marked *to fill* are entered from the release run and nowhere else.

Release record
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the release
     - *to fill*
   * - RTL freeze
     - commit 2da3d9c, ``LANE_FIFO_DEPTH`` 4
   * - Layout run of the views
     - *to fill* (run number and record)
   * - DEF of that run, sha256
     - *to fill*
   * - Whole sign-off run (``make signoff``), last line
     - *to fill*
   * - Checks passed, failed and open in that run
     - *to fill*
   * - Project's own checks (``make checks``), passed and failed
     - *to fill*
   * - ``signoff run signoff/saharsa_mpr.toml --release``, last line
     - *to fill*
   * - Items on ``signoff/pending`` at release
     - *to fill*

A verdict other than SIGNOFF PASS means the block is released unsigned, from its best routed database, with every open item listed under Known limitations.

Views
-----

``make views`` writes these files into ``build/views``. None of them is committed, so the checksums below identify the files handed over.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - layout
     - ``gds/saharsa_mpr.gds``
     - *to fill*
   * - abstract
     - ``lef/saharsa_mpr.lef``
     - *to fill*
   * - netlist, without power pins
     - ``verilog/saharsa_mpr.v``
     - *to fill*
   * - timing, SS, functional mode
     - ``lib/saharsa_mpr_slow.lib``
     - *to fill*
   * - timing, FF, functional mode
     - ``lib/saharsa_mpr_fast.lib``
     - *to fill*
   * - parasitics, SS
     - ``spef/saharsa_mpr_slow.spef``
     - *to fill*
   * - parasitics, FF
     - ``spef/saharsa_mpr_fast.spef``
     - *to fill*
   * - constraints, functional mode
     - ``sdc/saharsa_mpr.func.sdc``
     - *to fill*
   * - constraints, shift mode
     - ``sdc/saharsa_mpr.shift.sdc``
     - *to fill*

The per-lane capture table (Lane capture margins) is generated from the same layout and names its DEF by sha256, which must equal the one in the release record.

Tools
-----

The synthesis, layout, simulation and equivalence tools and their versions are listed in ``tools/README.rst`` (section Versions), and ``make tool-versions`` prints the installed ones. The release record must state that they match. The open tools of the flow and the sign-off command are recorded here.

.. list-table::
   :header-rows: 1

   * - Tool
     - Used for
     - Version
   * - signoff
     - sign-off checks
     - *to fill* (``signoff --version``)
   * - KLayout (Python module)
     - GDS merge, layout picture
     - *to fill*
   * - Verilator
     - testbench
     - *to fill* (``verilator --version``)

Known limitations
-----------------

- The SRAM (``fakeregfile_128x64``) has a typical view only. It is used at SS and FF with a 10% derate on its delays, so every timing figure on a path through an SRAM and every power figure of the SRAMs is an estimate. It has no layout, and the GDS holds it as an empty cell.
- The block has about 25% more cells than the first plan's 50,000, at the smallest accepted lane FIFO depth of 4 (62,727 cells at synthesis, run 009). A smaller depth is outside the accepted range of 4 to 16.
- Capture in scan test (``test_mode`` 1, ``scan_en`` 0) is not a mode of the constraints and is not timed.
- The views hold the functional mode at SS and FF. There is no typical timing view, no timing view of shift mode and no netlist with power pins.

What closure leaves open, as of run 009 (to be replaced by the release run's list):

- clock-pin slew at the typical corner, 86.6 ps against 60 ps on 139 lane capture word registers (sign-off, pending);
- hold in shift mode at FF met by 3.3 ps, and the data spread of lane 7 within its limit by 3.3 ps;
- the handshake phase registers of the asynchronous FIFOs have no reset of their own. The four-state check passes on the final netlist with all resets asserted together, but the FIFOs' four-state unit bench (``make unit-xprop``) fails on the frozen RTL in three of four reset orders for the lane FIFO and two for the output FIFO;
- six mutant survivors, within the bars, argued unreachable but not proved.
