007 SRAM clock pins, scan order and hold padding
================================================

The whole layout was rebuilt on 8 threads from the synthesized netlist of run 005
(``saharsa_mpr.synth.v``, sha256 ``fcb210cd...d314``) after four changes to the flow. They
are taken in turn below, with the figures of run 005 as the baseline. The final layout
reached the GDS in 7.6 minutes from the netlist, picture included: 27 s to placement, 1.9
minutes for the tree, 1.9 for routing, 0.7 for the ECO, 0.6 for the final stage and 2 for the
GDS and the picture. A second build from a clean folder gave the same DEF.

Router markers at the SRAM clock pins
-------------------------------------

The fakeregfile's signal pins are 24 nm squares in one column at the macro edge, and its
M4 supply bars are 96 nm wide, so the technology's wide-metal spacing of 72 nm applies to
them. The ``rclk`` pin lies 24 nm below the end of a VDD bar, which itself stops 48 nm inside
the edge. A V4 via is 46 nm long on M4, about twice the pin. Where an M5 track crosses the
pin column, the router lands the via on the pin itself, and the via's M4 then reaches 29 to
31 nm into the macro, 17 nm short of the bar's end. Every marker of run 005 sat in exactly
that gap, for example at bank 4::

    violation type: Metal Spacing
        srcs: net:VDD net:g_bank_4_u_bank_u_sram_u_macro_rclk
        bbox = (150.1160, 107.4480) - (150.1330, 107.4720) on Layer M4

The M5 pitch is 48 nm and the macros stand on the 54 nm site grid, so the offset between
track and pin repeats every 8 sites. In run 005 an M5 track ran 6 to 8 nm inside the pin
edge of banks 4 and 5 and count macro 1, the three macros with markers. The M5 strip of
run 002 did not help, because it spanned the signal pins only and the timer marks ``rclk``
and ``wclk`` as clock pins, so the strip stopped 0.3 um below them.

The floorplan now moves each macro east by up to 7 sites until its pin column lies midway
between two M5 tracks, 22 nm (mirrored) or 24 nm (upright) from the nearest one. The pin
geometry comes from the macro's master and the tracks from the block, so nothing is typed
in. The strip of the routing stage now covers the clock pins too, and the floorplan check
fails any macro with an M5 track across its pin column. On run 005's placement it reports
the three macros with markers and two more (bank 1, count macro 3), whose tracks ran 18 and
20 nm inside the edge, where the router had kept its vias off the pins.

Detailed routing and the ECO route ended with no marker in every run of this work. A
further route of the final tree with run 005's strip, on the aligned floorplan, also ended
with none, so the alignment alone clears them.

Scan order
----------

The chains were cut from bands of the die, so each chain hopped between trees, and in
shift mode a hop from an early tree into a late one misses hold by the difference of their
arrivals. The worst were lane capture registers, which hang on short branches at the lane
mux, followed in the chain by matcher registers of the core tree (44 ps against 160 ps).
Before repair at the tree, in shift mode at the fast corner:

.. list-table::
   :header-rows: 1

   * - Ends with negative hold slack
     - Run 005
     - This run
   * - Chain hops between trees
     - 601 (-26.8 ns)
     - 26 (-0.5 ns)
   * - Chain hops within a tree
     - 170 (-1.1 ns)
     - 87 (-0.3 ns)
   * - Functional paths between trees
     - 295 (-6.2 ns)
     - 249 (-5.4 ns)
   * - All, worst
     - 1,186 (-35.4 ns), -131.5 ps
     - 546 (-8.1 ns), -57.3 ps

The stitching now finds each flop's clock port through the buffers, clock gates and the
clock mux ahead of it, and chains the flops tree by tree, each tree in a serpentine of
strips three rows high, from late to early clocks: the core and DSP trees, the eight lane
trees, then the lanes' word and capture registers. Falling-edge flops still lead. The
sequence is cut into eight chains of 2,805 or 2,806 flops. The scan shift simulation passes
on the new chains. The functional paths between trees that remain are lane FIFO pointers
into the core's synchronizers, which miss in shift mode because the lane trees are aimed
30 ps early there (run 004).

Hold padding in the ECO
-----------------------

Routed hold slack was already positive in both modes before the ECO, yet the ECO added
1,426 hold buffers in run 005: the router's hold repair pads ends that meet hold narrowly,
at any margin of 0 or more. The ECO's margin is now 0, and the router's hook lowers it by
0.01 ps, which turns the padding off. The ECO then mends only ends that miss. In this run
there were none, and it added no buffer. The tree and global route stages keep their margin
of 10 ps, which extraction after routing takes down to 6 to 8 ps.

Lane capture branches
---------------------

The tree builder puts each lane tree's root at the centre of its registers, which for five
lanes stood 17 to 62 um from the mux. The mux then drove that wire ahead of the capture
branches, and with its slow rise the capture registers came at up to 110 ps, 121.5 ps by the
derated lane check. Where the root is more than 10 um away, a buffer beside the mux now
takes over that wire, and the capture and word branches start behind a second buffer beside
the mux. Hanging them straight on the lightened mux gave 77 to 85 ps, but moved the word
registers 15 to 25 ps ahead of the lane tree: hold of the word into the FIFO then missed at
366 ends before repair instead of 68, and the capture registers led their tree's mean
arrival by up to 124 ps, where sign-off allows 117.6 ps (5% of the lane period). With the
second buffer the capture registers come at 91 to 96 ps in those lanes. The change still
costs hold buffers: the first build of this work, with the new scan order but the old lane
branches, needed 4,266 at the tree against 4,700 here.

The gate ahead of ``valid_rise`` now joins the fence with its register, and the net into it
is kept from repair like the lane inputs. In one trial, repair had buffered that net and
the lane's data spread rose to 57 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This run
   * - Router markers, detailed route and ECO
     - 10 and 10
     - 0 and 0
   * - Hold buffers at the tree, global route, ECO
     - 7,655, 2,051, 1,426
     - 4,700, 1,921, 0
   * - Hold buffers in the final layout
     - 11,099
     - 6,621
   * - Setup WNS, slow corner
     - +20.7 ps
     - +34.1 ps
   * - Hold WNS, fast corner, functional and shift
     - +8.0 and +8.0 ps
     - +7.7 and +5.9 ps
   * - Cell area
     - 17,935 um2
     - 17,604 um2
   * - Lane capture latency, flow's report (slow, nominal)
     - 80 to 110 ps
     - 77 to 96 ps
   * - Lane check, worst insertion and data spread
     - 121.5 ps (lane 2, fails), 32.5 ps
     - 110.7 ps (lane 3), 29.5 ps

Global routing left 80 gcell edges over the adjusted capacity by 81 tracks, all with free
tracks. The core clock reached its registers at 232 to 266 ps (skew 34 ps), the DSP clock
at 147 to 151 ps. The lane, clock, Gray pointer, cell and scan shift checks of the project
passed on the final layout.

The hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF at both corners, SDC of
both modes) were written from the final database by ``make views`` in 71 s. The kit has one
set of extraction rules, so the two SPEF files differ only in rounding.

The flow times shift mode at the fast corner alone. In a session of its own with the slow
corner, shift mode had +369 ps of setup and +17.7 ps of hold slack on this layout, where
sign-off's run 006 had found hold misses of 21 ps on the lane inputs of run 005's layout.

Not checked here: sign-off was not run on this layout. Lane 5's capture registers still
lead its tree's mean arrival by 121 ps in the flow's report, as in run 005, where sign-off
found 122 ps against 117.6.
