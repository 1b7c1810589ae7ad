008 Port buffers and lane balance
=================================

The whole layout was rebuilt on 8 threads from the new synthesized netlist (lane FIFO depth
4, 62,739 cells) after three changes to the flow that answer sign-off's run 006. The stages up to
placement took 1.5 minutes, and the tree, routing, ECO, final stage and GDS 11 minutes, with
the project's checks running beside them on other cores.

Port buffers
------------

Sign-off found 155 ports that met logic with no buffer between, clock and reset ports among
them. The tree stage now puts a buffer at the pin of every signal port once the trees and the
scan clock stand, and ahead of timing repair. An input port's loads move to the buffer's
output, and an output port gets a new net of its own name behind a buffer that the old net
drives. The ports under case analysis (``test_mode`` and ``scan_in``) are buffered the same
way. Ports that already meet buffers alone keep them: ``scan_clk``, which drives the scan
clock chains, and ``scan_en``, which drives its own tree. In all, 224 ports got a buffer.

Each lane input gets the same ``BUFx2_ASAP7_75t_R`` beside its pin, in the lane's fence, with
both nets kept from repair as before. Each clock port gets a ``BUFx4f_ASAP7_75t_SL`` that drives
its mux. In the first build, repair later removed some of the other buffers to gain setup
and left 11 ports (the resets, ``scan_en``, ``scan_in[0]`` and ``test_mode``) on logic again,
so every port's net and the buffers on it are now kept from repair.

Lane clock insertion and balance
--------------------------------

The clock port buffer adds 15 ps ahead of the mux. With the lane branches of run 007 the
capture registers then came at 125 to 127 ps in the lane check, against its limit of 120 ps::

    lane 4 slow insertion 126.3 ps > 120, lane 5 slow insertion 126.4 ps > 120,
    lane 7 slow insertion 127.2 ps > 120

Every lane tree's root now hangs on a buffer beside the mux, as only far roots did before,
and the root keeps the size that the tree builder gave it. In run 007 the root had been
resized to ``BUFx6f``, which drove 40 fF with a slew of 85 ps. The capture and word branches
start at the mux itself, which takes the 15 ps back. The tree stage then measures, for each
lane, how far its earliest capture register leads the mean arrival over all the lane's
registers, and moves the capture and word branches behind a buffer beside the mux where the
lead passes 112 ps. The limit is read at the tree, where the leads of this run came out
6 to 10 ps above their final values. No lane passed it in this run.

Shift mode at the slow corner, setup margin in the ECO
-----------------------------------------------------

Sign-off's run 006 found hold misses in shift mode at the slow and typical corners on the
lane inputs, where the flow had timed shift at the fast corner alone. Shift mode is now timed
and repaired at both corners. The lane input buffers add 28 ps at the slow corner and 14 ps at
the fast corner ahead of the capture registers, which is where those misses were.

The routed layout came out with 2.5 ps of setup slack on a lane FIFO's crossing bound, and the
ECO mended only ends below 0. The ECO now repairs setup to a margin of 15 ps. In this run it
resized three cells and rerouted 6 nets.

Results
-------

Figures from the flow's final report and, for insertion and spread, the lane check. Leads
are the flow's, at the slow corner, where sign-off read 3 ps more on run 005's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - This run
   * - Ports meeting logic without a buffer
     - 155 (sign-off, run 006)
     - 0 of 241
   * - Setup WNS, slow corner, functional
     - +34.1 ps
     - +18.2 ps
   * - Hold WNS, functional, slow and fast
     - +18.8 and +7.7 ps
     - +26.8 and +7.9 ps
   * - Hold WNS, shift, slow and fast
     - +17.7 (own session) and +5.9 ps
     - +20.4 and +7.7 ps
   * - Setup WNS, shift, slow and fast
     - +369 and +488 ps
     - +328 and +462 ps
   * - Router markers, detailed route and ECO
     - 0 and 0
     - 0 and 0
   * - Lane check, worst insertion and data spread
     - 110.7 and 29.5 ps
     - 113.1 (lane 7) and 36.7 ps (lane 7)
   * - Capture lead over the lane's mean arrival
     - 91 to 121 ps (clock report)
     - 90.4 to 99.3 ps (lane 5)
   * - Hold buffers at the tree, global route, ECO
     - 4,700, 1,921, 0
     - 3,446, 1,713, 1
   * - Cell area
     - 17,604 um2
     - 16,722 um2

The leads of lanes 0 to 7 are 94.8, 94.1, 96.5, 90.4, 95.5, 99.3, 92.2 and 92.5 ps. The core
clock reached its registers at 260 to 296 ps (skew 36 ps), 17 ps later than in run 007 behind
its port buffer, and the DSP clock at 171 to 173 ps. The lane, clock, Gray pointer and cell
checks passed on the final layout. All 241 signal ports were seen to meet buffers alone in
the final database.

The lane check's data spread rose from 30 to 37 ps in lane 7, 3 ps inside its limit. The
path behind it was not traced.

Not checked here: sign-off was not run on this layout, nor were the scan shift simulation
and the hand-off views. The flow still times the typical corner nowhere. The capture lead
and the lane insertion share one budget, since both follow the lane tree's mean arrival,
which now sits about 10 ps inside each limit.
