032 Release 1.3: one layout against 0.833 ns, signed off in both grades
=======================================================================

Inputs
------
Release 1.2's RTL and synthesized netlist, unchanged (63,029 cells; the synthesis stamp of
``constraints/func.sdc`` and ``rtl/`` is that of 1.2, so ``make synth`` did not run again). The
flow of commit bd1a300: the layout's functional SDC is the flow's setting ``LAYOUT_FUNC_SDC``,
``constraints/func_1200mhz.sdc``, and a spare flop of its own stands on ``dsp_clk`` and on each
lane clock. Every stage from the floorplan on ran again, since its input stamps changed::

    make -f flow/flow.mk final LAYOUT_CPUS=0-7 LAYOUT_THREADS=8

25 minutes from the floorplan to GDS. Final DEF sha256
``c6570607e483ae0237d17d9d3e3aedd02bf192834ee7ccb774da4d2d56e6d5df``. Then ``make views``, the
picture and ``make handoff`` into ``handoff/1.3`` (commit eecf03f), and both whole sign-offs in
this work tree with ``--record`` (commit 20c2b96 holds the figures).

Layout stages
-------------
The flow's own timer, at 0.833 ns in ``func``, in ps. Trial run 031 (the same flow given the
grade's SDC on the command line, without the new spare flops) and release 1.2 (run 026, at
0.941 ns) for comparison:

==========================  ======================  =====================  ==================
figure                      run 032 (1.3)           run 031 (trial)        1.2 (0.941 ns)
==========================  ======================  =====================  ==================
placement, worst / total    -59.2 / -335.7          -59.2 / -335.7         -24.1 / -100.1
clock tree, after repair    +1.3, total 0           +0.8, total 0          +0.0, total 0
global route, overflow      0 edges short           0                      0
detailed route              0 violations            0                      0
final, slow setup           +22.5                   +15.0                  +14.9
final, fast hold            +10.7                   +10.5                  +8.0
shift and capture, hold     +9.1 (SS)               +10.5                  +8.0
cell area                   16,751 um2              16,769 um2             16,748 um2
hold buffers                3,091                   not counted            3,291
==========================  ======================  =====================  ==================

The placement is that of the trial to the figure: the spare flops go in after global placement
and legalization made room for them. 9 flops and 9 tie cells (3.0 um2) joined the 55 islands of
1.2 (678 spare cells, 76.8 um2 in all).

Spare flops of their own
------------------------
Each stands in its clock's region outside the capture fences, at the region's centre row, and
hangs on its domain root. The final netlist puts each on a leaf of its region's tree, never on a
lane's capture branch: ``spare_lane_clk3_dffhqn_1`` is clocked by ``clkbuf_leaf_11`` below
``clkbuf_0`` and ``lane3_tree_clock0`` (the lane's general tree), and ``spare_dsp_clk_dffhqn_1``
by a leaf of the ``dsp_clk`` tree in the port region. The spare table gives 64 flops: 46 on
``core_clk``, 1 on ``dsp_clk`` and 2 on each lane clock (3 on ``lane_clk6``). The lane targets
hold with them (below): lane 3's capture insertion is 114.6 ps at SS, as in 1.2.

Views
-----
``make views`` wrote the LEF, Liberty of three modes, netlists, SPEF per corner, the standalone
SDC of each mode and of the grade (``saharsa_mpr.func_1200mhz.sdc``), and the spare table. The
LEF equals release 1.1's byte for byte. ``make check-views`` timed the views in a parent in
``func`` and ``func_1200mhz`` at SS, TT and FF, ``shift`` and ``capture`` at SS and FF:
``check_views: PASS (3896 figures within 2 ps, worst 0.799 ps)``, and each hand-off SDC read alone
matched every query (func and func_1200mhz 160 queries and 10 clocks each).

Sign-off of the specification's grade
-------------------------------------
``signoff run signoff/saharsa_mpr.toml --record -j 14``, 33 min::

    PASS  rebuilt      13 of 13 items passed
    PASS  slack        54 of 54 items passed, 767 s
    PASS  ir           2 of 2 items passed, 1579 s
    PASS  faults       2 of 2 items passed, 41 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=13264 ... power_mw=114.99 period_ns=0.941 setup_slack_ns=0.033437 hold_slack_ns=0.00937 ...
    SIGNOFF PASS saharsa_mpr: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off of the 1.2 GHz grade
-----------------------------
``signoff run signoff/saharsa_mpr_1200mhz.toml --record -j 11`` (on cores 0 to 11, beside the
test-mode checks), 47 min::

    PASS  rebuilt      13 of 13 items passed
    PASS  bench        25 of 25 items passed
    PASS  slack        54 of 54 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1877 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_events_per_kcycle=2833 ... power_mw=125.54 period_ns=0.833 setup_slack_ns=0.033437 hold_slack_ns=0.00937 ...
    SIGNOFF PASS saharsa_mpr_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record

Before it, with ``tb/pending`` still holding the grade's setup row, ``--only slack`` of the grade
passed every timing item and failed only on that row (``nothing fails under the pending row``),
so both rows went (commit 9f1902b) before the two ``--record`` runs.

Worst slack by mode and corner, in ps, from sign-off's items; both grades read the same figures
except func setup at FF (SRAM read data into bank 5's write data at 0.833 ns, +299.8 ps, against
lane 4's FIFO word into ``drop_backlog[7]`` at 0.941 ns, +308.9 ps):

=========  =====  ======  ======  ======  ==============================================================
mode       check  SS      TT      FF      worst at
=========  =====  ======  ======  ======  ==============================================================
func       setup  +33.4   +212.5  +299.8  SS: lane 0's FIFO word ``g_row[9].entry[6]`` into ``drop_backlog[11]``
func       hold   +28.2   +16.5   +10.5   lane 4's ``photon_x[0]`` into ``photon_y[2]``'s scan input
shift      setup  +337.4  +424.5  +470.3  ``lane_rst_n7`` to its synchronizer
shift      hold   +9.4    +13.9   +10.5   SS and TT: ``lane_data7[14]`` to its capture flop
capture    setup  +337.4  +424.5  +470.3
capture    hold   +9.4    +13.9   +10.5
=========  =====  ======  ======  ======  ==============================================================

The worst func setup path at SS is a FIFO word crossing, which the 600 ps crossing bound times
whatever the core period, so both grades read +33.4 ps. Hold at FF per mode, against release
1.2 (run 026) and the trial (run 031):

=========  ==========  ===========  ========
mode       1.2         trial (031)  1.3
=========  ==========  ===========  ========
func       +6.9        +10.2        +10.5
shift      +6.9        +10.9        +10.5
capture    +6.9        +10.9        +10.5
=========  ==========  ===========  ========

IR drop, each at its own workload's power (*est.*, the SRAM has a typical view only):

=======================  =================  =================
figure                   1.0625 GHz grade   1.2 GHz grade
=======================  =================  =================
power on the workload    115.0 mW (TT)      125.5 mW (TT)
VDD drop                 2.30% (16.1 mV)    2.52% (17.6 mV)
VSS drop                 2.20% (15.4 mV)    2.44% (17.1 mV)
=======================  =================  =================

The grade's figure binds, against 3%; on release 1.2's layout it was 2.61% (run 030), and the
plan's upper estimate 2.67%.

Hold buffers by mode, and ``drop_backlog``
------------------------------------------
``make -f flow/flow.mk hold-by-mode HOLD_BY_MODE_ENDS=drop_backlog`` takes every hold buffer out
of the final database, puts each chain's loads back on its input net, and times hold at each
chain's ends in every scene with estimated wires (so its figures are the flow's, not
sign-off's). 3,091 hold buffers in 1,526 chains:

========================  =============================  ==================================
modes                     buffers whose end misses hold  buffers whose end is within 10 ps
========================  =============================  ==================================
capture + func + shift    890                            1,217
capture + shift           548                            807
func + shift              4                              17
shift                     13                             13
none                      1,636                          1,037
========================  =============================  ==================================

On ``drop_backlog`` (14 flops in each lane's FIFO read side), 134 buffers in 72 chains stand on
72 of the 112 D pins (up to four a pin, as in 1.2's worst path). Without them the least hold
slack is -6.7 ps in shift and capture at FF, +0.2 ps in func at FF and +11.2 ps at SS in every
mode; 68 of the 72 ends are tightest in shift or capture at FF, and 4 in func at FF. The buffers
are there for the test modes, where ``scan_clk`` clocks the lane-domain FIFO words and the core
side on one tree, so the word reaches ``drop_backlog`` within a fraction of a cycle; in ``func``
the crossing's launch and capture come from different clocks. Removing them is therefore no fix
at the cause, and no change was made: the grade's setup, which the chains lengthen, meets
(+33.4 ps on ``drop_backlog[11]``, whose chain is one BUFx2). Sign-off's own hold reports give the
worst path of each mode and corner only (the table above), none of them a ``drop_backlog`` pin,
so the per-pin reading rests on the flow's timer with estimated wires, not on extracted ones.

Own checks and test-mode checks
-------------------------------
``make checks`` (cores 0 to 3, beside the first sign-off): 8 passed, 0 failed.

- clocks: core_clk 316.2 ps insertion, 34.2 ps skew (SS; 203.6 / 30.7 ps FF), 14,240 sinks;
  dsp_clk 127.9 / 1.8 ps (SS), 121 sinks, the spare flop among them.
- lanes: every lane within limits; worst insertion 114.6 ps (lane 3, SS), the table in
  ``doc/lane_capture.rst`` regenerated from this layout (``make lane-table``).
- Gray pointers: pass, worst delay 427.0 ps (lane 3's write pointer, SS) and worst spread 94.0 ps
  (lane 5's), against 600 and 150 ps (1.2: 448.0 / 98.5 ps).
- cells: 73,404 cells, SLVT 6,087 (8.29%, against 28%), LVT 8,881; starting utilization 53.12%,
  outline 2.500:1.
- outline and pins: 277.452 x 110.97 um, 243 pins with directions, layers, rectangles and the
  order on every edge as in release 1.1's LEF.
- scan shift through every chain, the four-state reset: pass (678 spare instances left out).
- views in a parent: pass, as above.

``make test-mode-checks`` (cores 12 to 14): 8 passed, 0 failed, every bad input rejected.

What this record does not show
------------------------------
- The release run: a clean clone of the release commit with an empty build folder, ``make
  signoff`` and both ``--release`` runs, is run 033.
- Both sign-offs ran the two planted faults that are not release-only; the six release faults
  run with ``--release`` (run 033).
