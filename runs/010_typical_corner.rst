010 Typical corner in the flow, word branches
=============================================

The layout of run 008 was rebuilt from the same netlist (62,739 cells) and flow commit
f74150e. Its final DEF is identical to run 008's (sha256 62657637883a), so the flow repeats
exactly on 8 threads. The flow then gained a report of each corner alone in its session
(``flow/corner_report.tcl``), run after the tree stage at the typical corner and after the
final stage at all three. It gives the worst clock-pin slew against sign-off's 60 ps, setup
and hold in both modes and the histogram port's slacks.

Cause
-----

On run 008's layout the new report repeats sign-off's clock-slew miss of run 009 (86.6 ps on
139 pins) within a few ps::

    CLOCK PIN SLEW typical: worst 90.3 ps at g_lane[2].u_lane.u_capture.word[2]$_DFF_P_/CLK, 151 of 20870 pins over 60 ps

Every pin over the limit is a word register of a lane, behind its ``BUFx4_ASAP7_75t_L`` at the
lane fence. The buffer hangs on the lane clock mux and drives 33 registers that placement
spreads over the FIFO's write side, up to 50 um from the fence (lane 7: x 201.9 to 251.7 um).
The estimate at the tree already showed it (108.1 ps). The six SRAM clock buffers that stood
12 to 37 um from their macros came next, at 61 to 74 ps estimated, under the limit once
extracted.

Fix
---

Each word branch now starts with a ``BUFx4f_ASAP7_75t_SL`` beside the mux, in the lane fence,
which gives the mux one short load, and a ``BUFx8_ASAP7_75t_SL`` at the centre of the 33 word
registers, sized for their load and wire. The mux sees the same four loads as before. Each SRAM clock buffer moves from beside its leaf to its
macro's clock pin, so the 25 fF pin and the wire are no longer on one buffer's output
(commit d540683; the SRAM change first ran in run 011).

Results
-------

.. list-table::
   :header-rows: 1

   * - Flow's final report, one corner a session
     - Run 008 layout
     - This run
   * - Clock-pin slew at TT, worst
     - 90.3 ps (151 pins over 60 ps)
     - 44.9 ps at an SRAM ``rclk`` (0 over)
   * - Clock-pin slew at SS / FF, worst
     - 111.9 / 82.2 ps
     - 56.2 / 39.5 ps
   * - Setup WNS, func SS / TT / FF
     - +18.2 / +176.1 / +224.2 ps
     - +17.7 / +171.2 / +224.4 ps
   * - Hold WNS, func SS / TT / FF
     - +26.8 / +19.4 / +7.9 ps
     - +29.9 / +19.3 / +9.4 ps
   * - Lane capture clock, flow's reading at SS
     - 94 to 99 ps
     - 94 to 100 ps
   * - Hold buffers
     - 5,159
     - 5,338

The word registers now see a sharper and slightly earlier edge, so the hops from them into
the FIFO's storage, which the lane tree clocks about 90 ps later, took more hold buffers
(functional data at the fast corner, 167 to 503). The classes are in run 011.
