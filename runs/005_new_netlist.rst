005 Rebuild on the new netlist
==============================

Synthesis was run again on the revised RTL (gated window table and output FIFO rows), so
the whole layout was rebuilt from the floorplan with the scripts of run 004. The new
netlist has 22,442 scan flops against 20,638, and the outline grew to 283.5 x 113.4 um.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, worst scene
     - Hold TNS
   * - After the tree, before repair (functional mode)
     - -196.7 ps
     - -2,120 ps
     - -114.0 ps
     - -2,941 ps
   * - After repair at the tree
     - +2.1 ps
     - 0
     - +9.4 ps
     - 0
   * - Global route
     - -19.6 ps
     - -156.7 ps
     - -17.0 ps
     - -208.0 ps
   * - After repair at global route
     - +14.7 ps
     - 0
     - +10.0 ps
     - 0
   * - Detailed route, extracted
     - +20.7 ps
     - 0
     - +3.1 ps (shift)
     - 0
   * - Final, after the ECO stage
     - +20.7 ps
     - 0
     - +8.0 ps
     - 0

Global routing left 78 gcell edges over the adjusted capacity by 78 tracks, all with free
tracks, so there was no overflow. The router ended with 10 markers, all at the rclk pins of
count macro 1 and banks 4 and 5 (run 002 gives the cause). A second route with the M5
strip widened over the pins ended with the same 10, so that change was taken back.

The clocks on the final layout, at the slow corner, from our own reports:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``core_clk``
     - 240 to 278 ps
     - 38 ps
   * - ``dsp_clk``
     - 170 to 172 ps
     - 2 ps
   * - Lane capture registers, worst lane
     - 110 ps
     - 14 ps

The data pin-to-D spread was 2.6 ps at most. The run took 8 minutes from the synthesized
netlist to the picture on 8 threads: 28 s to placement, 1.6 min for the tree and its
repair, 2 min for routing, 1 min for the ECO, 0.7 min for the final stage and 2.3 min for
the GDS and the picture. Sign-off was not run on this layout.
