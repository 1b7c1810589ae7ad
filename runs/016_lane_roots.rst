016 One root buffer a lane
==========================

The tree stage now hangs every root that the tree builder makes for a lane tree on one
``BUFx6f_ASAP7_75t_SL`` beside the mux (run 015 traced lane 5's slow capture registers to its
two roots, each behind its own buffer). The run went from the floorplan, since the settings
of run 015 had changed, and repeats run 015's placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - This run
   * - Lane clock insertion at SS, lane check, lane 5 / worst
     - 120.0 / 120.0 ps
     - 113.6 / 114.8 ps (lane 3)
   * - Capture lead over the lane's mean arrival, flow's final report
     - 82.8 to 93.4 ps
     - 86.6 to 92.4 ps
   * - Lane data spread at SS, worst
     - 27.5 ps
     - 28.4 ps
   * - Setup WNS, func SS / TT / FF
     - +15.1 / +162.2 / +230.9 ps
     - +15.2 / +164.2 / +219.1 ps
   * - Hold WNS, func SS / FF; shift SS / FF
     - +30.9 / +11.2; +30.9 / +11.2 ps
     - +33.6 / +11.7; +29.3 / +11.7 ps
   * - Clock-pin slew at TT, worst
     - 37.9 ps
     - 36.1 ps

Sign-off of run 013's layout (whole run, checkout a2b19ef) then failed Liberty's slew limit
at SS on one net::

    fail slew/func/SS: 9 pins over; worst _092090_/B 0.3389 ns (at most 0.32), _091130_/B 0.3386 ns (at most 0.32)

The net is ``net5474``, nine loads behind the repair's ``INVx1_ASAP7_75t_R`` (``rebuffer5474``),
which the flow's own extraction had within the limit. The repairs after placement now keep
10% of each slew and capacitance limit in hand (run 017).
