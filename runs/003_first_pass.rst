003 First pass to GDS
=====================

This was the first run from the placed database through the tree, routing, the ECO stage
and the GDS merge. It timed the functional mode alone, at both corners. Routing used the
pin access of run 002 and the lane branches of run 001 before the lane root buffer was
made smaller.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, worst corner
     - Hold TNS
   * - After the tree, before repair
     - -88.2 ps
     - -640 ps
     - -33.1 ps
     - -2,254 ps
   * - After repair at the tree
     - +6.9 ps
     - 0
     - +10.0 ps
     - 0
   * - Global route
     - -42.2 ps
     - -142.5 ps
     - -18.1 ps
     - -183.5 ps
   * - After repair at global route
     - +11.7 ps
     - 0
     - +10.0 ps
     - 0
   * - Detailed route, extracted
     - +16.0 ps
     - 0
     - +6.4 ps
     - 0
   * - After the ECO stage
     - +16.0 ps
     - 0
     - +12.8 ps
     - 0

Global routing left 108 gcell edges over the adjusted capacity by 110 tracks, all with free
tracks, so there was no overflow. Detailed routing and the ECO route ended with 4 markers
(run 002). Repair at the tree added 3,151 hold buffers and the ECO 1,392 more. Most of the
ECO's buffers padded ends that already met hold, which the router does on its own for
coupling; lowering the ECO's margin to 3 ps (run 004) did not change that.

The core clock reached its registers at 225 to 333 ps, and every lane's capture registers
at 84 to 113 ps with at most 15 ps of spread (slow corner, extracted).

What this run did not check: shift mode, which was not loaded. Timed on this tree with the
shift constraints, hold at the fast corner missed by up to 424 ps at 2,933 ends (run 004).
The GDS was not run through sign-off's DRC or LVS.
