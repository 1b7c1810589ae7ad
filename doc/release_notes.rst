Saharsa-MPR release 1.0
=======================

Release 1.0 hands over ``saharsa_mpr``, the spot-tracking macropixel router, as one flat hard block in ASAP7 for 1.0625 GHz at the slow corner. It contains the RTL and its testbench, the constraints of both modes, the layout flow from synthesis to GDS, the sign-off configuration and the hand-off views that ``make views`` writes. How the chip places, connects, times, resets, tests and powers the block is in the integration notes (Saharsa-MPR integration notes).

Release record
--------------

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
-----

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
-----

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
-----------------

- The SRAM (``fakeregfile_128x64``) has a typical view only. It is used at SS and FF with a 10% derate on its delays, so every timing figure on a path through an SRAM and every power figure of the SRAMs is an estimate. It has no layout, and the GDS holds it as an empty cell.
- The block has 63,059 cells at synthesis, about 26% more than the first plan's 50,000, at the smallest accepted lane FIFO depth of 4.
- Capture in scan test (``test_mode`` 1, ``scan_en`` 0) is not a mode of the constraints and is not timed.
- Mutant survivors 28 and 104 are neither killed nor proved (``tb/README.rst``).
- 1,966 of the 3,464 hold buffers serve functional D pins that are timed only in shift mode.
- The tightest margins: setup +23.9 ps at SS, hold +9.8 ps in shift mode at FF, lane insertion 114.9 of 120 ps.
