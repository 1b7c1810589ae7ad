013 to 015 Lane valid gate and the lane inputs in shift mode
============================================================

Three runs from the placement of run 012, each changing the tree stage only.

Run 013: the valid gate
-----------------------

The tree stage gave the ``AND2`` ahead of each lane's valid register its SLVT flavour and
placed it at the register (run 012 traced lane 5's data spread of 40.6 ps to it). The lane
check passed, but the data spread fell only to 38.9 ps (lane 7). The final netlist showed
``AND2x4_ASAP7_75t_R`` and ``AND2x2_ASAP7_75t_R`` again: the repair after the tree had sized
the gates back, since only the lane input nets, not the gate, were kept from it.

Run 014: the gate kept from repair
----------------------------------

With the gate ``dont_touch`` the data spread fell to 16.2 to 28.2 ps over the lanes at SS.
The one-corner report at SS then found the lane inputs' hold in shift mode at +6.6 ps, on
lane 7 (+10.0 ps in run 012, +10.9 ps in run 013)::

    g_lane[7].u_lane.u_capture.low_half[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  438.88  445.51    6.63 (MET)

The tester's inputs are timed from the mean arrival of the scan clock at all registers. The
tree stage aims each lane tree 30 ps ahead of the deepest tree in shift mode, by delay stages
set at the fast corner, and the lane inputs take no repair. At SS the lane trees' long scan
clock chains (seven ``BUFx4_ASAP7_75t_L`` on lane 7) keep less of that lead, which left 6 to
11 ps of the margin, and the flow's stages, timing both corners in one session, read the path
at +29.3 ps and never saw it.

Run 015: lane trees 45 ps early in shift mode
---------------------------------------------

``scan_lane_lead`` is now 45 ps. The lane inputs' hold in shift mode at SS rose to +30.9 ps,
and the worst shift-mode hold at SS is no longer a lane input. The price is 15 ps more skew
on the paths from the lane domains into the core in shift mode, which took more hold
buffers (functional D pins timed in shift mode, 815 to 974, and synchronizer first stages,
436 to 455).

.. list-table::
   :header-rows: 1

   * - Figure, one corner a session
     - Run 012
     - Run 013
     - Run 014
     - Run 015
   * - Setup WNS, func SS
     - +26.2 ps
     - +22.0 ps
     - +20.1 ps
     - +15.1 ps
   * - Hold WNS, func FF
     - +10.6 ps
     - +12.5 ps
     - +11.1 ps
     - +11.2 ps
   * - Hold WNS, shift SS / FF
     - +10.0 / +10.6 ps
     - +10.9 / +5.4 ps
     - +6.6 / +11.1 ps
     - +30.9 / +11.2 ps
   * - Lane data spread at SS, worst (lane check)
     - 40.6 ps, failed
     - 38.9 ps
     - 28.2 ps
     - 27.5 ps
   * - Lane clock insertion at SS, worst (lane check)
     - 118.5 ps
     - 119.6 ps
     - 119.7 ps
     - 120.0 ps (lane 5)
   * - Clock-pin slew at TT, worst
     - 37.3 ps
     - 35.9 ps
     - 37.1 ps
     - 37.9 ps
   * - Hold buffers
     - 3,027
     - not counted
     - not counted
     - 3,528
   * - Cells after routing
     - 72,523
     - not counted
     - not counted
     - 72,928

Lane 5's insertion sits 5 to 7 ps above the other lanes' in every run. Its tree builder made
two roots, each behind its own buffer at the mux, so lane 5's mux drives five loads
(4.76 fF, 45.7 ps) against four on lane 4 (3.44 fF, 42.1 ps), and its capture branch is
slower behind it (52.7 against 47.8 ps). Run 016 hangs every root of a lane tree on one
buffer.
