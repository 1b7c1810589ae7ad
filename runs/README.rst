Runs
====

Each row is a run of the layout flow from the placed database that decided something. Slack
is the worst over both corners of the functional mode and, from run 004 on, the fast corner
of shift mode (both corners from run 008 on), in ps, on extracted wires where the route was
reached. From run 010 on they come from the flow's report of each corner alone in its session, over SS, TT and FF. Overflow counts the global route's gcell edges short of tracks. Area is the cell area that the flow reports, macros included. Run 000 is the first synthesis, timed with ideal clocks, and run 006 is sign-off's own reading, worst over every mode and corner. Runs 020 to 022 are the ECO stage of release 1.1 on run 017's routed database, with the slack of the stage's own timing after the ECO. The stage reports no cell area, so those rows give sign-off's, which counts cells alone. From run 024 on the rows are release 1.2, with three modes, and the overflow is the global route's edges short of tracks after its last iteration. Run 032 is release 1.3, laid out against the 1.2 GHz grade's core period; its slack columns are sign-off's, which both grades share there.  Run 034 is release 1.4, the metal-only ECO on run 032's layout, which adds no cell, so its area is 1.3's; run 035 is its two release runs. Run 036 is release 1.5, a new layout from its RTL, laid out like run 032 against the 1.2 GHz grade's core period; its slack columns are sign-off's, which both grades share. Run 037 is its clean-clone rebuild and two release runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 000
     - synthesis
     - -209.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `000_first_synthesis.rst <000_first_synthesis.rst>`_
   * - 001
     - clock tree
     - +6.9
     - 0
     - +10.0
     - n/a
     - n/a
     - 16,776
     - `001_lane_capture_branches.rst <001_lane_capture_branches.rst>`_
   * - 002
     - detailed route
     - +7.9 (estimated)
     - 0
     - +9.5 (estimated)
     - 0
     - 642, then 4
     - 16,776
     - `002_macro_pin_access.rst <002_macro_pin_access.rst>`_
   * - 003
     - GDS
     - +16.0
     - 0
     - +12.8
     - 0
     - 4
     - 17,008
     - `003_first_pass.rst <003_first_pass.rst>`_
   * - 004
     - GDS
     - +19.9
     - 0
     - +9.7
     - 0
     - 4
     - 17,239
     - `004_shift_mode.rst <004_shift_mode.rst>`_
   * - 005
     - GDS
     - +20.7
     - 0
     - +8.0
     - 0
     - 10
     - 17,935
     - `005_new_netlist.rst <005_new_netlist.rst>`_
   * - 006
     - sign-off of run 005
     - +25.4
     - 0
     - -21.2
     - 0
     - 10
     - 17,935
     - `006_first_signoff.rst <006_first_signoff.rst>`_
   * - 007
     - GDS
     - +34.1
     - 0
     - +5.9
     - 0
     - 0
     - 17,604
     - `007_pin_access_scan_order.rst <007_pin_access_scan_order.rst>`_
   * - 008
     - GDS
     - +18.2
     - 0
     - +7.7
     - 0
     - 0
     - 16,722
     - `008_port_buffers.rst <008_port_buffers.rst>`_
   * - 009
     - sign-off of run 008
     - +28.9
     - 0
     - +3.3
     - 0
     - 0
     - 16,606
     - `009_signoff.rst <009_signoff.rst>`_
   * - 010
     - GDS
     - +17.7
     - 0
     - +9.4
     - 0
     - 0
     - 16,751
     - `010_typical_corner.rst <010_typical_corner.rst>`_
   * - 011
     - GDS, lane check failed
     - +22.6
     - 0
     - +10.1
     - 0
     - 0
     - 16,554
     - `011_scan_order_regions.rst <011_scan_order_regions.rst>`_
   * - 012
     - GDS, lane check failed
     - +26.2
     - 0
     - +10.0
     - 0
     - 0
     - 16,622
     - `012_lane_fifo_regions.rst <012_lane_fifo_regions.rst>`_
   * - 013
     - GDS
     - +22.0
     - 0
     - +5.4
     - 0
     - 0
     - 16,584
     - `013_lane_valid_gate.rst <013_lane_valid_gate.rst>`_
   * - 014
     - GDS
     - +20.1
     - 0
     - +6.6
     - 0
     - 0
     - 16,599
     - `013_lane_valid_gate.rst <013_lane_valid_gate.rst>`_
   * - 015
     - GDS
     - +15.1
     - 0
     - +11.2
     - 0
     - 0
     - 16,649
     - `013_lane_valid_gate.rst <013_lane_valid_gate.rst>`_
   * - 016
     - GDS
     - +15.2
     - 0
     - +11.7
     - 0
     - 0
     - 16,637
     - `016_lane_roots.rst <016_lane_roots.rst>`_
   * - 017
     - GDS
     - +15.8
     - 0
     - +13.0
     - 0
     - 0
     - 16,633
     - `017_final_layout.rst <017_final_layout.rst>`_
   * - 018
     - sign-off of run 017
     - +23.9
     - 0
     - +9.8
     - 0
     - 0
     - 16,633
     - `018_signoff.rst <018_signoff.rst>`_
   * - 019
     - make signoff from a clean clone, SIGNOFF PASS
     - +23.9
     - 0
     - +9.8
     - 0
     - 0
     - 16,633
     - `019_release.rst <019_release.rst>`_
   * - 020
     - ECO of release 1.1, detailed route
     - +15.8
     - 0
     - +13.0
     - n/a
     - 0
     - 13,149 (sign-off, cells only)
     - `020_eco_layout.rst <020_eco_layout.rst>`_
   * - 021
     - release 1.1 sign-off of run 020 (electrical failed), then the ECO with a new test_mode tree
     - +15.8
     - 0
     - +13.0
     - n/a
     - 0
     - 13,149 (sign-off, cells only)
     - `021_eco_test_mode_tree.rst <021_eco_test_mode_tree.rst>`_
   * - 022
     - ECO of release 1.1 with the chained test_mode tree, detailed route
     - +15.8
     - 0
     - +13.0
     - n/a
     - 0
     - 13,149 (sign-off, cells only)
     - `021_eco_test_mode_tree.rst <021_eco_test_mode_tree.rst>`_
   * - 023
     - make signoff from a clean clone, 1.0 and 1.1 SIGNOFF PASS
     - +22.4
     - 0
     - +9.8
     - 0
     - 0
     - 13,149 (sign-off, cells only)
     - `023_release_1_1.rst <023_release_1_1.rst>`_
   * - 024
     - release 1.2, GDS; the flow's limit check on the constant nets stopped it (37, then 227 pins)
     - +14.9
     - 0
     - -14.1 (reference register), +9.5 read again
     - 0
     - 0
     - 16,743
     - `024_release_1_2_layouts.rst <024_release_1_2_layouts.rst>`_
   * - 025
     - release 1.2, GDS, every check of the flow passed; repair had taken the test_mode tree apart
     - +18.1
     - 0
     - +8.8
     - 0
     - 0
     - 16,738
     - `024_release_1_2_layouts.rst <024_release_1_2_layouts.rst>`_
   * - 026
     - release 1.2 with the trees held, GDS, then sign-off: SIGNOFF PASS
     - +20.5 (sign-off; flow +14.9)
     - 0
     - +6.9 (sign-off; flow +8.0)
     - 0
     - 0
     - 16,748
     - `026_release_1_2_signoff.rst <026_release_1_2_signoff.rst>`_
   * - 027
     - make signoff from a clean clone of b4eed37, then --release: SIGNOFF PASS
     - +20.5
     - 0
     - +6.9
     - 0
     - 0
     - 16,748
     - `027_release_1_2.rst <027_release_1_2.rst>`_
   * - 028
     - make signoff from a clean clone of b4eed37, then --release to its verdict: SIGNOFF PASS, 8 of 8 faults caught
     - +20.5
     - 0
     - +6.9
     - 0
     - 0
     - 16,748
     - `028_release_1_2_verdict.rst <028_release_1_2_verdict.rst>`_
   * - 029
     - 1.2 GHz grade on 1.2: cases, --only lock,design,bench PASS; timer at 0.833 ns
     - -84.4 (flow's timer, routed)
     - 358
     - not run
     - -
     - -
     - -
     - `029_grade_step_one.rst <029_grade_step_one.rst>`_
   * - 030
     - 1.2 GHz grade's whole sign-off on 1.2's layout (DEF 74d8c815): SIGNOFF FAIL on setup (func, SS) and the unrecorded figures; sign-off's figures
     - -75.3
     - -2,723
     - +6.9
     - 0
     - 0
     - 16,748
     - `030_grade_baseline.rst <030_grade_baseline.rst>`_
   * - 031
     - trial: the flow at 0.833 ns on 1.2's netlist, floorplan to GDS (DEF d7485913); the grade's sign-off times it clean (+21.8 setup, +10.2 hold)
     - +15.0
     - 0
     - +10.5
     - 0
     - 0
     - 16,769
     - `030_grade_baseline.rst <030_grade_baseline.rst>`_
   * - 032
     - release 1.3: the flow against 0.833 ns (``LAYOUT_FUNC_SDC``) on 1.2's netlist with a spare flop on ``dsp_clk`` and each lane clock (DEF c6570607); SIGNOFF PASS in both grades, figures recorded; sign-off's figures
     - +33.4
     - 0
     - +9.4
     - 0
     - 0
     - 16,751
     - `032_release_1_3_layout.rst <032_release_1_3_layout.rst>`_
   * - 033
     - release 1.3 from a clean clone of 20c2b96: ``make signoff`` SIGNOFF PASS in both grades (31 passed each), exact rebuild (DEF c6570607); both ``--release`` runs SIGNOFF PASS, faults 8 of 8 each
     - +33.4
     - 0
     - +9.4
     - 0
     - 0
     - 16,751
     - `033_release_1_3.rst <033_release_1_3.rst>`_
   * - 034
     - release 1.4: the metal-only ECO for ``MIN_COUNT`` on 1.3's rebuilt routed layout, 16 spare cells (DEF 23224024); SIGNOFF PASS in both grades with ``frozen`` and zero cells added, removed, moved or resized, figures recorded, and again from a clean clone of c87fbdd (``make signoff``, exact rebuild of both DEFs); sign-off's figures (setup of the 1.0625 GHz grade; +29.0 at 1.2 GHz)
     - +33.4
     - 0
     - +9.5
     - 0
     - 0
     - 16,751
     - `034_release_1_4_eco.rst <034_release_1_4_eco.rst>`_
   * - 035
     - release 1.4's release runs on the clean clone of c87fbdd: ``--release`` SIGNOFF PASS in both grades (32 passed each, ``lock`` 3 of 3, ``frozen`` 7 of 7, faults 8 of 8 each), figures equal to run 034's; sign-off's figures (setup of the 1.0625 GHz grade; +29.0 at 1.2 GHz)
     - +33.4
     - 0
     - +9.5
     - 0
     - 0
     - 16,751
     - `035_release_1_4.rst <035_release_1_4.rst>`_
   * - 036
     - release 1.5 laid out anew from the RTL of e0b7cdb (two mends), SIGNOFF PASS in both grades with ``--record`` (30 passed each); sign-off's figures
     - +30.3
     - 0
     - +10.5
     - 0
     - 0
     - 16,760
     - `036_release_1_5.rst <036_release_1_5.rst>`_
   * - 037
     - release 1.5's clean-clone rebuild (DEF ``509a9d5a`` exact) and release runs: ``--release`` SIGNOFF PASS in both grades (31 passed each, ``lock`` 3 of 3, faults 8 of 8 each), figures equal to run 036's; sign-off's figures
     - +30.3
     - 0
     - +10.5
     - 0
     - 0
     - 16,760
     - `037_release_1_5.rst <037_release_1_5.rst>`_
