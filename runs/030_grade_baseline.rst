030 and 031 The 1.2 GHz grade on release 1.2: baseline sign-off (030), setup misses by class, a trial of the flow at 0.833 ns (031), and the closure proposal
=============================================================================================================================================================

Inputs
------
Release 1.2's design, rebuilt on this record's machine from the committed files by ``make synth``,
the flow's ``final`` stage and ``make views`` at commit af8922f, whose RTL, constraints and flow
equal b4eed37's. The build is exact: final DEF sha256 ``74d8c815``, as in runs 026 to 028, and
every hand-off view byte for byte the committed ``handoff/1.2`` (12 of 12 ``rebuilt`` items). No
file under ``rtl/``, ``constraints/`` or ``flow/`` changed in this record.

Run 030, baseline: the grade's whole sign-off on release 1.2's layout
---------------------------------------------------------------------
``signoff run signoff/saharsa_mpr_1200mhz.toml -j 10`` (own ``--out``), 35 min::

    FAIL  slack        53 of 54 items passed, 945 s
            fail setup/func/SS: -0.075334 ns (at least 0), g_lane[2].u_lane.u_fifo.drop_backlog[4]$_SDFF_PP0_/QN
            to g_lane[2].u_lane.u_fifo.drop_backlog[13]$_SDFF_PP0_/D; 177 of 43778 endpoints miss, by 2.723 ns in all
    PASS  ir           2 of 2 items passed, 1529 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for saharsa_mpr_1200mhz: run once with --record, and commit it
    SIGNOFF FAIL saharsa_mpr_1200mhz (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, levels

Every other check passed: rebuilt, lock, size, structure, placement, design, bench (throughput
2,833 per 1,000 cycles), grid, coverage, crossings, equiv, lvs, electrical, parasitics, corners,
power, macros, rtl, drc, gatesim, routing, exceptions, clocks, constrained, sdc, mutants, goals
and faults (with ir, 29).

Worst slack by mode and corner, in ps (sign-off's items; the shift and capture figures do not
depend on the core period and equal run 026's):

=========  =====  ======  ======  ======  ===========================================================
mode       check  SS      TT      FF      worst at
=========  =====  ======  ======  ======  ===========================================================
func       setup  -75.3   +174.7  +258.7  SS: lane 2's ``drop_backlog[4]`` to ``drop_backlog[13]``
func       hold   +27.1   +18.0   +6.9    FF: lane 1's matcher ``hit_bin[2]`` to lane 3's matcher
shift      setup  +368.6  +445.3  +485.5  ``lane_rst_n7`` to its synchronizer
shift      hold   +21.3   +15.6   +6.9
capture    setup  +368.6  +445.3  +485.5
capture    hold   +21.3   +15.6   +6.9
=========  =====  ======  ======  ======  ===========================================================

IR drop at the grade's power (the workload at 0.833 ns, 125.4 mW at TT against 114.8 mW at
0.941 ns in release 1.2's sign-off): VDD 2.61% (18.3 mV, at count pair 1's SRAM clock pin), VSS
2.39% (16.7 mV), against 3%. The plan's upper estimate, all of 1.2's 16.5 mV scaled with the clock,
was 2.67%. *est.*: the SRAM has a typical view only, and its power is what its Liberty and the
configuration's 2 mW state.

The ``record`` check has no figures of the grade to compare with. They are recorded from the
grade's own layout, not from release 1.2's, so the miss stands in ``tb/pending`` with the slack.

Setup misses by path class (``make path-classes``)
--------------------------------------------------
The flow's timer at 0.833 ns, slow corner, on the same routed database (extracted parasitics,
propagated clocks) and on its placement (``3_place``, DEF ``0a188432``, estimated parasitics,
ideal clocks). These figures equal run 029's; the hold-buffer columns are new
(``make path-classes`` now sums, for each failing endpoint's worst path, the cell delay of the
buffers that hold repair inserted, named ``hold<N>``). On the FIFO class's worst path it gives
156.9 ps, against 157.2 ps for the same four stages read off the path's report with the wires
into them, which the sum leaves out.

==================  =====  ========  ========  ==============  =================  =============
class (routed)      count  worst ps  total ps  with hold bufs  hold-buffer delay  met without
==================  =====  ========  ========  ==============  =================  =============
ports                   0         -         -               -                  -              -
SRAM RMW               19     -11.2     -90.7               0                  0              0
crossbar               17     -58.5    -289.0              13              648.6             13
window broadcast        0         -         -               -                  -              -
matcher and select     58     -39.5    -525.1               1               26.8              0
FIFO read side         74     -84.4  -1,818.2              71            7,939.6             71
tracker               187     -63.1  -3,323.3               1              101.4              1
other                   3      -6.0      -9.3               0                  0              0
total                 358     -84.4  -6,055.6              86            8,716.4             85
==================  =====  ========  ========  ==============  =================  =============

Placement, at 0.833 ns: 517 endpoints, worst -126.2 ps, total -17,012.3 ps: ports 1 (-3.2), SRAM
RMW 64 (-92.6, -3,040.7), crossbar 0, window broadcast 0, matcher and select 18 (-54.5, -320.5),
FIFO read side 85 (-84.9, -2,387.3), tracker 300 (-126.2, -10,667.1), other 49 (-48.8, -593.6).
The sign-off timer reads fewer misses on the routed database (177 endpoints, -2,723 ps in all)
than the flow's timer (358, -6,055.6 ps); the worst endpoint is the same.

Worst path of each class on the placement (ideal clocks, no hold buffers yet): tracker -126.2,
``weight_x[3]`` to engine 0's ``x_moment[20]``, of which the weight's fan-out takes 234.8 ps through
four buffers (117.2 after routing and repair) and the add 562.1; SRAM RMW -92.6, bank 1's
``update_key[1]`` through its select at 118 to 149 ps slews (fan-out 6, then 16: 222.8) and the
increment into the write data; FIFO read side -84.9, lane 4's ``read_slot[0]`` to
``drop_backlog[13]``; matcher and select -54.5, lane 0's ``compare_match[4]`` to ``hit_spad[4]``
(the lowest-match select); other -48.8, lane 2's ``hit_bank[1]`` to its reader's
``reserved_pulse``; ports -3.2, lane 7's ``valid_rise`` as chain 7's last flop to ``scan_out[7]``.

Worst path of each class on the routed database (stages from ``path_classes.paths.txt``, delay
in ps, slow corner; clock insertion at the launch flop about 300 ps):

- FIFO read side, -84.4: lane 2's ``drop_backlog[4]`` (clock to Q 109.4), the ``> 15`` and
  ``== 0`` decode (AND4, AND4, AND2, INV: 170.3), the saturating subtract's carries (FAx1, INV,
  FAx1, FAx1: 170.3), the select (AND2, NAND2, NOR2, AND3, AND2, XOR2: 249.9), an OAI22 (14.2) that
  also takes the lane-domain FIFO word, then four hold buffers on the D pin (BUFx4 x 3, BUFx2:
  157.2 with their wires). Without them the path would have about 70 ps to spare.
- Tracker, -63.1: ``weight_y[1]`` (60.1), its fan-out to four engines through four buffers
  (117.2), the field term (OAI22, XNOR2: 107.6), the carry-save tree and carry chain of the 21-bit
  nine-operand add into ``y_moment[12]`` (five full-adder stages, MAJ, OA21, AO22, OA21, INV, XOR2:
  513.3), in LVT and RVT cells; one full adder alone takes 135.6 with a 141 ps slew.
- Crossbar, -58.5: bank 0's ``priority_lane[0]`` (109.6) through the grant and the bank's hit
  select (13 stages, 624.8) into ``bank_hit_spad[2]``, with two hold buffers on the D pin (76.2).
- Matcher and select, -39.5: lane 5's ``photon_y[2]`` (60.0), its fan-out (INV and two buffers:
  116.9), a subtract of five full-adder carries in RVT (346.2), the compare (INV, AND5, INV, OA33,
  OR5, INV: 239.0) and one hold buffer (26.8) into ``compare_match[21]``.
- SRAM RMW, -11.2: bank 7's ``update_key[1]`` (119.7) through the field select and the
  saturating increment (11 stages in RVT), whose last AND2 drives the macro's write-data pin at a
  179 ps slew (102.3); no hold buffer.
- Other, -6.0: ``u_config.address_q[5]`` (140.0, fan-out 11) through the address decode (7 stages)
  to the enable of spot 40's centre clock gate.

Trial synthesis at 0.833 ns
---------------------------
As run 029: ``make synth-trial-sdc SDC=constraints/func_1200mhz.sdc`` gave 64,469 cells (1.2:
63,041), +111.5 um2 of cells, LVT 19.2% (1.2: 9.2%), no SLVT, and a starting utilization of
53.51% in the fixed outline, 0.01 point over the project's 53% plus or minus 0.5. It does not fit
the room, so synthesis stays at release 1.2's constraints.

Run 031, trial: the flow at 0.833 ns on release 1.2's netlist
-------------------------------------------------------------
The flow run from the floorplan to GDS on release 1.2's synthesized netlist (the same
``build/synth``), with the grade's functional SDC given to it in the place of ``func.sdc`` and
nothing else changed::

    make -f flow/flow.mk final LAYOUT_DIR=build/grade_trial/layout \
      FUNC_SDC=constraints/func_1200mhz.sdc LAYOUT_CPUS=8-11 LAYOUT_THREADS=4

(placement and the tree on cores 8 to 11, routing to GDS on 11 to 14, four threads each). Final
DEF sha256 ``d7485913``. It is a study: no file changed for it, and its layout is not released.

=========================  ===========================  ===========================
figure                     trial, 0.833 ns              release 1.2's flow, 0.941 ns
=========================  ===========================  ===========================
placement, worst / total   -59.2 / -335.7 ps            -24.1 / -100.1 ps
clock tree, after repair   +0.8 ps, total 0             +0.0 ps, total 0
routing                    0 router violations          0
final, slow setup          +15.0 ps                     +14.9 ps
final, fast hold           +10.5 ps                     +8.0 ps
shift and capture          setup +338.3, hold +10.5     setup +372.2, hold +8.0
cell area                  16,769 um2                   16,748 um2
=========================  ===========================  ===========================

Own checks on the trial's routed database (``make ... CHECK_FINAL_DIR=build/grade_trial/layout/final``):

- ``path-classes`` at 0.833 ns with extracted parasitics: no failing endpoint, worst +14.3 ps.
- ``check-cells``: 73,736 cells, SLVT 6,844 (9.28%, against 28%; release 1.2 7.1%), LVT 8,719;
  starting utilization 53.12%, outline 2.500:1.
- ``check-clocks``: core_clk 329.1 ps insertion, 45.6 ps skew (SS); 211.0 / 30.8 ps (FF); dsp_clk
  127.1 / 1.6 ps (SS).
- ``check-lanes``, ``check-gray``: pass. ``check-outline-pins``: the trial's DEF has 1.1's outline,
  pins and order (the LEF it read was release 1.2's view, not one written from the trial).

The grade's whole sign-off on the trial's layout, from a second work tree of commit a5a80b0 whose
``build/`` held release 1.2's synthesized netlist and the trial's layout (``signoff run
signoff/saharsa_mpr_1200mhz.toml -j 12``, own ``--out``, 44 min, beside the trial's own checks)::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/views/lef/saharsa_mpr.lef
    FAIL  slack        54 of 55 items passed, 1060 s
            fail pending/setup/func/SS: nothing fails under the pending row saharsa_mpr_1200mhz:slack:setup/func/SS: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=13282 ... power_mw=125.71 period_ns=0.833 setup_slack_ns=0.021775 hold_slack_ns=0.0102 ...
    SIGNOFF FAIL saharsa_mpr_1200mhz (not signed off): 27 passed; failed: slack, rebuilt; open: record; not applicable: lock, frozen, antenna, levels

Every timing item passed: ``slack`` fails only because the pending row for the baseline's miss
finds nothing to cover. ``rebuilt`` fails because the trial wrote no views, and ``lock`` is N/A
in the second work tree, which has no lock beside it. The other 27 checks passed, among them
drc, lvs, routing, electrical, clocks, crossings, equiv, rtl, gatesim, power, ir, goals and faults.

=========  =====  ======  ======  ======
mode       check  SS      TT      FF
=========  =====  ======  ======  ======
func       setup  +21.8   +184.2  +229.7
func       hold   +28.0   +16.3   +10.2
shift      setup  +334.4  +423.2  +470.1
shift      hold   +18.5   +16.6   +10.9
capture    setup  +334.4  +423.2  +470.1
capture    hold   +18.5   +16.6   +10.9
=========  =====  ======  ======  ======

IR drop at the grade's power (125.7 mW at TT): VDD 2.52% (17.6 mV), VSS 2.44% (17.1 mV) *est.*

The specification's configuration on the same trial layout, timing alone (``signoff run
signoff/saharsa_mpr.toml --only slack -j 8``, own ``--out``, 12 min)::

    PASS  slack        54 of 54 items passed, 705 s
    figures: period_ns=0.941 setup_slack_ns=0.021775 hold_slack_ns=0.0102
    SIGNOFF PARTIAL saharsa_mpr (not signed off): 1 passed; not run: ...

In both configurations the worst setup path of the trial is lane 4's FIFO word crossing into the
reader (``g_row[9].entry[17]`` to ``photon_bin[4]``), which the 600 ps crossing bound times
whatever the core period; its worst hold path is count pair 0's tracker word in the scan chain.
The trial's other checks under the specification's configuration were not run.

Proposal for closing the grade
------------------------------
The figures say that a drop-in 1.2 GHz layout is reachable on release 1.2's RTL and netlist, with
no RTL stage and no change of outline, pins or synthesis. Run 029's miss is a repair target, not a
structure: the flow repairs setup against the period of the functional SDC that it reads, and on
release 1.2 that is 0.941 ns. Given 0.833 ns, the same flow on the same netlist met it in the trial
above, at 21 um2 more cell area and 9.28% SLVT.

By class, what closes it and what stands behind it if a later layout needs more:

- FIFO read side (74, worst -84.4 ps): 71 of the 74 carry hold buffers on their D pins (7,939.6 ps
  on their worst paths), and all 71 would meet without them. Setup repair at 0.833 ns closed them
  in the trial with the hold buffers kept (3,288 in the trial's final DEF, 3,291 in 1.2's). The four buffers on ``drop_backlog``'s D pins sit behind
  the gate that also takes the lane-domain FIFO word, so they delay every path into the pin; which
  mode's hold they serve per path is not read here (``make hold-by-mode`` counts by chain, not by
  path). Fall-back, no cycle added: a cycle-exact recoding of ``drop_backlog`` with its zero test
  registered (one flop a lane, 8 flops), which takes the ``== 0`` decode off the loop.
- Tracker (187, -63.1 ps): the weight register's fan-out to four engines (117 ps through four
  buffers) and a 21-bit nine-operand add in LVT and RVT cells. The flow's repair at 0.833 ns (sizing,
  Vt and buffering) closes it in the trial. Fall-back, no cycle added: the weight registers copied into each engine (72 more scan
  flops, about 27 um2 at the room's 0.37 um2 a flop, inside the 110 um2). The tracker is not on the
  FIFO-read-to-histogram path, so a pipeline stage there is bounded only by the tracker's
  allowance (148 of 192 cycles); but registering the field terms would take several hundred flops in
  the four engines, far beyond the room, so no stage is proposed.
- Crossbar (17, -58.5 ps): 13 of 17 are hold buffers again. Sizing closes the rest. A crossbar
  stage would fit the room but take the eighth and last cycle of the FIFO-read-to-histogram bound
  (7 used), so it is held back as the last resort.
- Matcher and select (58, -39.5 ps): the photon coordinate's fan-out (117 ps) and a five-carry
  subtract in RVT full adders. Vt and sizing; a matcher stage does not fit the room (the plan's
  section on release 1.3) and is not needed.
- SRAM read-modify-write (19, -11.2 ps routed; 64, -92.6 ps at placement with ideal clocks): the
  increment's last gate drives the macro's write-data pin at a 179 ps slew. Sizing. These paths
  rest on the SRAM's typical view (*est.*).
- Other (3, -6.0 ps): the configuration address decode into a window-table clock-gate enable.
  Sizing.

Against the grade's bounds:

- Room: the trial synthesis at 0.833 ns starts at 53.51% and does not fit, so synthesis stays at
  1.2's constraints. The trial keeps 1.2's netlist (starting utilization 53.12%) and adds 21 um2
  of cells in layout. Neither fall-back above is needed; both together would add about 30 um2.
- RTL: none needed. The FIFO-read-to-histogram latency stays 7 of 8 cycles, the bank-hit-to-bin
  latency stays, and ``LANE_FIFO_DEPTH`` stays 4.
- SLVT: 9.28% in the trial against 28% (7.1% in 1.2).
- Hold: +10.2 ps at FF in the trial's sign-off (1.2: +6.9), in all three modes +10.2 ps or more.
- IR drop: 2.61% on 1.2's layout at the grade's power and 2.52% on the trial's, against 3% and
  the plan's upper estimate of 2.67% (*est.*).

What step two has to do, beyond the trial:

- Give the flow the grade's functional SDC for repair, as a committed setting, so that the one
  layout is built against 0.833 ns; run both sign-offs on it (the specification's at 1.0625 GHz
  and the grade's). The trial's layout passes the timing of both (above); every other check of
  the specification's configuration is still to run on it.
- Write the grade's views and its hand-off SDC, and move both configurations' ``[[rebuilt]]``
  entries to them (in the trial's sign-off ``rebuilt`` failed for want of views, which the trial
  did not write).
- Add the spare flops that the plan's release 1.3 section asks for (at least one on ``dsp_clk``
  and one on each lane clock outside the capture fences).
- Record the grade's figures with ``--record`` and remove the two ``tb/pending`` rows.
