002 SRAM pin access
===================

The first detailed route on the tree's database stopped with 642 violations, all of them
at the pin edges of two macros, histogram banks 1 and 5. From the router's report::

    violation type: Cut Short
        srcs: net:_020738_ net:_020740_
        bbox = (33.7440, 78.9120) - (33.7680, 78.9440) on Layer V5

By rule they were 348 M4 spacing, 148 M4 shorts, 121 end-of-line keep-outs on M4 to M6,
8 M5 shorts and 9 V5 cut faults.

Counted by place, 335 markers lay at x = 33.7 um (bank 1) and 305 at x = 170.7 um (bank 5).
The SRAM's signal pins are 24 nm squares on M4 at the macro edge, 0.144 um apart. Banks 1
and 5 sit 6 nm off the vertical track grid, where the other two unmirrored banks sit 30 nm
off it. At these two, a vertical track runs through every pin, so the router dropped vias
in the pins and stacked them up to M6 at once, into the gap between the macro grid's M5
straps. Neighbouring stacks then broke the cut and end-of-line rules.

We now block M5 in a 0.6 um strip outside each macro's pin edge (``MACRO PIN ACCESS`` in
``flow/route.tcl``), so every pin leaves on M4 before it climbs. Global routing sees the
blockage too.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Before
     - After
   * - Violations
     - 642
     - 4
   * - Run time of the stage
     - 3 min 42 s
     - 3 min 18 s

The 4 left were M4 spacing at the rclk pins of the same two banks. The rclk pin is the
macro's top pin, 24 nm below the end of one of its wide VDD bars, and the router's wire
leaving it breaks the spacing to that bar's end. Giving rclk and wclk a buffer each, and
in run 005 widening the strip over the pins, did not remove them. The router's checker
alone was run here, not sign-off's DRC deck.
