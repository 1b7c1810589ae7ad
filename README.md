# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner, and one layout serves a second grade with the core at 1.2 GHz. Release 1.5 mends two faults of 1.4's RTL, a torn position word after a `WINDOW` write during a frame barrier and lane 0's configuration read rate, and lays the block out again from its RTL.

![Layout of saharsa_mpr, release 1.5](doc/layout.png)

**Status: release 1.5 released in both grades, the tape-out base of both, replacing 1.4. On the clean clone of the release commit 1403f94, `signoff run signoff/saharsa_mpr.toml --release` ended in `SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels` and `signoff run signoff/saharsa_mpr_1200mhz.toml --release` in `SIGNOFF PASS saharsa_mpr_1200mhz: 31 passed; not applicable: frozen, antenna, levels`, each with `lock` 3 of 3, `rebuilt` 13 of 13, `record` 18 of 18 and all eight planted faults caught (run 037).** Release 1.5 is a new layout from its RTL (run 036, final DEF `509a9d5a`); the clone rebuilt it exactly from an empty build folder and passed the own checks (8 of 8) and test-mode checks (10 of 10) there. In this work tree both whole sign-offs with `--record` passed too (run 036, 30 passed each), in `func`, `shift` and `capture` at SS, TT and FF. Setup +30.3 ps and hold +10.5 ps in both grades, the release runs printing the same figures; own checks' bad inputs 16 of 16; `tb/pending` is empty. The two mends fail the runs `flushwrite` and `configrate` on 1.4's RTL and pass them in both grades at lane FIFO depths 4, 8 and 16. CI passed 12 of 12 steps from a clean clone with an empty HOME. A release run leaves the extra runs out (see Open).

Release 1.4 (commit c87fbdd, superseded by 1.5 as the tape-out base) was released in both grades as a metal-only ECO on release 1.3's routed layout, adding the tracker's `MIN_COUNT`; both `--release` runs ended in SIGNOFF PASS (32 passed each, run 035). Release 1.3 (20c2b96) laid out 1.2's netlist against the 1.2 GHz grade's core period and added a spare flop on `dsp_clk` and on each lane clock. Release 1.2 (b4eed37) rebuilt the block with release 1.1's test-mode change in the RTL, capture as a third sign-off mode (`func`, `shift`, `capture`) and 55 islands of spare cells, on the outline, pins and pin order of 1.0 and 1.1. Every release since 1.1 keeps that outline, those pins and their order, and the block LEF is byte for byte 1.1's. Releases are named by commit, none is tagged:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.5 | 1403f94 | `make signoff` at that commit (or HEAD): synthesis of `rtl/` to GDS, the views, `signoff run` of both configurations, `make checks`, `make test-mode-checks` |
| 1.4 | c87fbdd | `git checkout c87fbdd && make signoff`: release 1.3's RTL (`rtl/` with `eco/min_count.patch` taken out again) to 1.3's routed layout (DEF `c6570607`), the metal-only ECO, 1.4's views, both sign-offs and the own checks. The ECO's files (`eco/`, `flow/metal_eco.tcl`, `scripts/eco_netlist.py`, `tools/eco_equiv.mk`) stay in the tree outside the build and CI, and run at that commit |
| 1.3 | 20c2b96 | `git checkout 20c2b96 && make signoff`: synthesis to GDS and views, `signoff run` of `signoff/saharsa_mpr.toml` and of `signoff/saharsa_mpr_1200mhz.toml`, `make checks`, `make test-mode-checks` |
| 1.2 | b4eed37 | `git checkout b4eed37 && make signoff`: synthesis to GDS and views, `signoff run signoff/saharsa_mpr.toml`, `make checks`, `make test-mode-checks` |
| 1.1 | 2f44d2a | `git checkout 2f44d2a && make signoff`: rebuilds 1.0, signs it off, then builds the ECO of 1.1 and signs it off with `signoff/saharsa_mpr_eco.toml` |
| 1.0 | 2d9eb64 | `git checkout 2d9eb64 && make signoff` |

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) have a section for each release.

The picture (release 1.5, run 036) shows the four bank-pair tiles of SRAMs (slate) on the north edge, each lane's capture fence and FIFO write-side region (orange, outlined) above its pins on the south edge, the histogram port and output FIFO (red) at the east end, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue) and tracker (magenta), with the clock trunks in grey. Each spare island is ringed in green and each spare flop on `dsp_clk` or a lane clock in magenta; no spare is in use.

## Targets

Release 1.5 is the layout of run 036, signed off against the specification's limits (1.0625 GHz) and the 1.2 GHz grade's locked limits. Where a figure depends on the grade, both are given; release 1.4's figure follows in brackets (run 034). Figures marked *est.* rest on the SRAM's typical-only views. The release runs of both grades (run 037) printed the same setup, hold, power, throughput and cell figures.

| Target | Limit | Measured, release 1.5 (1.4) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +30.3 ps in both grades (func, SS, lane 1's FIFO word into `photon_bin`, a crossing timed by its 600 ps bound) (+33.4 ps at 1.0625 GHz, +29.0 ps at 1.2 GHz); shift and capture +372.1 ps (SS) (+337.4 ps) | sign-off, run 036 |
| hold, every mode and corner | slack >= 0 | +10.5 ps worst (func, shift and capture at FF, a tracker divider's scan input) (+9.5 ps, shift and capture at SS); shift and capture at SS +18.8 ps | sign-off, run 036 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 310.6 / 33.7 ps (SS), 205.2 / 37.6 ps (FF) (316.2 / 34.2, 203.6 / 30.6 ps) | own check, run 036 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 132.3 / 1.2 ps (SS), 82.7 / 1.3 ps (FF) (127.9 / 1.8, 80.8 / 1.8 ps) | own check, run 036 |
| lane clock pin to capture flops | <= 120 ps | 115.2 ps worst (lane 4, SS) (114.6 ps, lane 3) | own check, run 036 |
| lane capture clock spread / data pin-to-D spread | <= 20 ps / <= 40 ps | 5.6 / 26.5 ps worst (5.9 / 28.8 ps) | own check, run 036 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 389.7 / 56.9 ps worst (427.0 / 94.0 ps) | own check, run 036 |
| SLVT share | <= 28% | 9.56% (8.29%) | own check, run 036 |
| starting utilization, outline | 53%, 2.5:1 | 53.12%, 2.500:1, outline, pins and order equal to 1.1's LEF; the LEF is 1.1's byte for byte (the same) | own checks, run 036 |
| die area goal | <= 31,000 um2 | 30,789 um2 (277.45 x 110.97 um) | sign-off, run 036 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 1.2 GHz: 2.54% VDD (17.8 mV), 2.55% VSS at 125.3 mW (2.52%, 2.44%); 1.0625 GHz: 2.32% VDD (16.2 mV), 2.30% VSS at 114.8 mW (2.30%, 2.20%) *est.* | sign-off, run 036 |
| clock-pin slew at TT | <= 60 ps | 31.6 ps worst (37.5 ps) | sign-off, run 036 |
| slew on `test_mode` and `scan_en` nets, case analysis lifted | <= 320 ps | 300.8 ps (SS), 198.8 ps (TT), 147.1 ps (FF) (220.9, 140.2, 121.9 ps) | flow's check, run 036 |
| throughput | >= 3,200 events / 1,000 cycles at 1.0625 GHz; >= 2,830 at 1.2 GHz | 3,200 and 2,833, no drop (the same) | sign-off bench check, run 036 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | 99.1% lines, 99.1% branches; 28/30 and 17/20 caught, in both grades (the same); the design JSONs' own runs catch 27/30, since mutant 10 falls to the extra run `flushwrite` alone | sign-off, run 036 |
| DRC, LVS, routing | no error beyond a stock block's | pass, LVS pass, 0 router violations | sign-off, run 036 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass (678 unused spares left out, none in use) | own checks, run 036 |
| capture with every SRAM read unknown | no unknown scan flop | pass | test-mode check, run 036 |
| hand-off views in a parent | within 2 ps of the routed block | 3,896 figures in both grades' functional modes, shift and capture, worst 0.917 ps (0.798 ps) | own check, run 036 |
| spare cells | about 1% of cells, every cell within about 30 um, a spare flop on every clock domain | 678 cells in 55 islands and 9 single flops, all free; spare flops on core_clk (46), dsp_clk (1) and each lane clock (2, lane 6 3) | spare table, run 036 |
| cells (plan about 50,000) | | 63,062 at synthesis, SRAMs not counted (62,816), 73,759 after routing (73,404) | sign-off, run 036 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench with its capture run (11 runs at depth 4, all runs at depths 8 and 16, coverage and mutants over their bars), the FIFO unit benches, synthesis, floorplan on 1.0's fixed outline with the lane and histogram port regions, scan by clock leaf, the `test_mode` and clock-gate-enable trees with their post-route limit check, spare islands, clock trees, routing, the ECO stage and GDS, the hand-off views of three modes with their parent check in both grades, and every target above. Capture is a sign-off mode (review findings T1 to T5 are closed with their tests, doc/design_review.rst). The 1.2 GHz grade shares the layout, which is placed, built and routed against its core period (0.833 ns); each grade has its hand-off SDC (review findings G1 to G4). The test-mode equivalence, the four-state capture simulation and the capture run's mutants run on the routed netlist, each with a bad input built from it. `MIN_COUNT` (release 1.4, review findings M1 to M5) is in the RTL and, from 1.5, in the layout as plain scan flops. Release 1.5's two mends are closed in the RTL (commit e0b7cdb), the model, the runs `flushwrite` and `configrate` (each failing on 1.4's RTL), the layout and both grades' sign-offs (run 036).

Open:

- The runs `flushwrite` and `configrate` in both grades and the 1.2 GHz grade's `mincount` are extra benches of their configurations, not runs of the design JSONs, which already hold sign-off's bound of twelve runs. Coverage and mutants run them, and `make bench-checks` and `make bench-1200mhz` run them with the others (14 of 14 and 15 of 15), but sign-off's `bench` check does not, and a release leaves extra benches out. Mutant 10 (`frame_flush.sv:198`) is caught by `flushwrite` alone, so the design JSONs' own runs catch 27 of 30 mutants (bar 26).
- `flushwrite` sends no window write between 500 and 750 lane clocks after a frame end, where the flush's read of the spot races the write and the model cannot tell the word, and no write during the tracker run to a spot that has counts, so the path on which a write cancels that spot's update is not checked by it.
- `MIN_COUNT`'s run copy reads 0 in test mode, so scan does not test the bit's path into the engines, and the test-mode gate cannot be seen at the ports, since in capture the counts are 0 or at least 7.
- Hold is thin: +10.5 ps worst, at FF in all three modes (a tracker divider's scan input); +18.8 ps in shift and capture at SS.
- The post-route limit on `test_mode` and `scan_en` nets holds with 19 ps to spare at SS (300.8 ps against 320 ps, `rebuffer6660`), against 99 ps on 1.4's layout.
- Spare flops are not scan flops and hold no reset. One stands on `dsp_clk` and at least one on each lane clock; all 46 on `core_clk` are free.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (review finding E5). Faults there are untestable by scan.
- Hold buffers on functional D pins timed on `scan_clk` stay: by `make -f flow/flow.mk hold-by-mode` (run 036, estimated wires), of 3,302 hold buffers in 1,740 chains, 595 are needed in both shift and capture and 834 in all three modes. The 189 on 87 of `drop_backlog`'s D pins serve shift and capture at FF (-12.8 ps without them) and, within the flow's 10 ps margin, func at FF (+5.6 ps), so they stay. That reading rests on the flow's timer with estimated wires: sign-off reports the worst path of each mode and corner only.
- Mutant survivors 29 (`lane_fifo.sv:203`, a word taken one edge early as the FIFO reopens after a core reset, which the interface allows) and 104 (`out_fifo.sv:233`, changes only `hist_data` while `hist_valid` is low): neither killed nor proved. Survivor 15 is proved equal, 91 and 108 are held unreachable by bench-side bound checks (tb/README.rst).
- The SRAM has a typical view only, so figures through it and its power are estimates.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth.
- The output FIFO's storage follows the placer near the banks; only its read side and the port are fenced at the east end.

## RTL freeze

The RTL was frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). Four changes followed:

1. The FIFO handshake phases take a known value after any order of the two resets (commit a20dbca), for the four-state unit bench of commit 0915451, which failed on the frozen RTL. It costs 320 cells at synthesis (63,059).
2. The test-mode change of release 1.1 (commit 53075dd): with the frozen RTL, SRAM read data reach scan flops in capture and are unknown there. Release 1.1 fixed and proved it as an ECO; release 1.2 applies 1.1's patch to `rtl/` unchanged (the record in the commit shows the patch on 2d9eb64's `rtl/` and an empty diff). 63,029 cells at synthesis.
3. `MIN_COUNT` of release 1.4 (commit 33f957a): the register bit, its run copy in the tracker and the engines' update condition. Release 1.4 made it as a metal-only ECO on 1.3's layout; `eco/min_count.patch` holds it for 1.4's build.
4. The two mends of release 1.5 (commit e0b7cdb): the flush reads 128 times the centre as the position of a spot whose `WINDOW` write has not yet reached the tracker's update, and lane 0 reads configuration words at one a cycle, a photon or marker after one waiting three cycles. 63,062 cells at synthesis, SRAMs not counted (sign-off's figure; 62,816 for 1.4's RTL).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO unit benches, sign-off's lock, design, bench, coverage and mutant checks, the bench at both core periods and at depths 8 and 16 with its bound checks and mutant proofs, the capture run's mutants, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | synthesis of `rtl/` to GDS, the views, the whole sign-off of both grades (`signoff/saharsa_mpr.toml`, then `signoff/saharsa_mpr_1200mhz.toml`), the own checks and the test-mode checks |
| `make test-mode-checks` | the test-mode equivalence, the capture simulation, the functional comparison's bad input and the capture run's mutants, each with its bad input |
| `make check-test-nets-bad`, `make -f flow/flow.mk hold-by-mode [HOLD_BY_MODE_ENDS=REGEX]` | the post-route limit check on `test_mode` and `scan_en` stopping on the net as synthesis left it; the hold buffers sorted by the modes that need them, with the slack of chosen ends without their chains |
| `make path-classes CHECK_SDC=constraints/func_1200mhz.sdc CHECK_DIR=DIR CHECK_SPEF=build/checks/saharsa_mpr.spef` | setup misses at the grade's period by path class, with the hold-buffer delay on each class's failing paths (on a placement: `CHECK_DEF=build/layout/3_place/saharsa_mpr.def CHECK_SPEF= CHECK_TREE=0`) |
| `make checks` | the own checks of the targets that sign-off does not measure and the views in a parent (`make checks-bad` shows each failing on a bad input) |
| `make views`, `make handoff` | the hand-off views: GDS, LEF, Liberty per corner and mode (capture too), netlists, SPEF per corner, SDC per mode and parent fragments, the spare-cell table, and the grade's functional SDC beside the specification's; the copy into `handoff/1.5` |
| `make unit`, `make bench-checks`, `make bench-1200mhz`, `make bench-depths` | the FIFO unit benches; the bench with its extra runs at 0.941 ns, at 0.833 ns, and at lane FIFO depths 8 and 16 |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the views (`doc/views.rst`), release 1.1's ECO (`doc/eco.rst`), release 1.4's ECO (plan, "Release 1.4", and `eco/`), release 1.5's mends (plan, "Release 1.5"), the per-lane capture table (`doc/lane_capture.rst`) and the release notes (`doc/release_notes.rst`). Run records are in runs/.
