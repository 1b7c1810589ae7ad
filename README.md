# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner, and from release 1.3 one layout serves a second grade with the core at 1.2 GHz. Release 1.4 adds the tracker's minimum count (`MIN_COUNT`, bit 1 of `TRACKER_ENABLE`) to that layout as a metal-only ECO.

![Layout of saharsa_mpr, release 1.4](doc/layout.png)

**Status: release 1.4 released in both grades, the tape-out base of both, replacing 1.3. On the clean clone of the release commit c87fbdd, `signoff run signoff/saharsa_mpr.toml --release` ended in `SIGNOFF PASS saharsa_mpr: 32 passed; not applicable: antenna, levels` and `signoff run signoff/saharsa_mpr_1200mhz.toml --release` in `SIGNOFF PASS saharsa_mpr_1200mhz: 32 passed; not applicable: antenna, levels`, each with `lock` 3 of 3, `frozen` 7 of 7 and all eight planted faults caught (run 035).** The metal-only ECO on release 1.3's rebuilt routed layout (run 034, final DEF `23224024`) uses 16 spare cells and adds, removes, moves or resizes none. From that clone, with an empty build folder, `make signoff` rebuilt 1.3 exactly (DEF `c6570607`), made the ECO (DEF `23224024` again) and ended in SIGNOFF PASS for both configurations (31 passed each), own checks 9 of 9 and test-mode checks 10 of 10 (run 034, 112 minutes). In this work tree both whole sign-offs with `--record` passed too (run 034), in `func`, `shift` and `capture` at SS, TT and FF, with `frozen` passing against 1.3's database. Setup +33.4 ps (1.0625 GHz) and +29.0 ps (1.2 GHz), hold +9.5 ps, the release runs printing the same figures; own checks' bad inputs 17 of 17; `tb/pending` is empty. CI passed 12 of 12 steps from a clean clone of c87fbdd with an empty HOME. The 1.2 GHz grade's release run leaves its `mincount` run out (see Open).

Release 1.3 (superseded by 1.4 as the tape-out base) was released in both grades on the layout of run 032 (commit 20c2b96, final DEF `c6570607`): both `--release` runs ended in SIGNOFF PASS (31 passed each, eight planted faults caught, run 033). Setup +33.4 ps and hold +9.4 ps in both grades; IR drop 2.30% (1.0625 GHz) and 2.52% (1.2 GHz) *est.*

Release 1.2 (superseded by 1.3) rebuilt the block with release 1.1's test-mode change in the RTL, capture as a third sign-off mode (`func`, `shift`, `capture`) and 55 islands of spare cells for a later metal-only ECO, on the outline, pins and pin order of 1.0 and 1.1 (the block LEF is byte for byte 1.1's). Its sign-off has no open item. Release 1.3 lays out 1.2's unchanged netlist again against the 1.2 GHz grade's core period (0.833 ns) and adds a spare flop of its own on `dsp_clk` and on each lane clock; its outline, pins and LEF are 1.2's. Release 1.4 changes only metal and via layers of 1.3: a spot is updated only at a subframe count of 4 or more while `MIN_COUNT` is 1 (doc/plan.rst, "Release 1.4"). Releases are named by commit, none is tagged:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.4 | c87fbdd | `make signoff` at that commit (or HEAD): release 1.3's RTL (`rtl/` with `eco/min_count.patch` taken out again) to 1.3's routed layout (DEF `c6570607`), the metal-only ECO (`make -f flow/flow.mk metal-eco`), 1.4's views, `signoff run` of both configurations, `make checks`, `make test-mode-checks` |
| 1.3 | 20c2b96 | `git checkout 20c2b96 && make signoff`: synthesis to GDS and views, `signoff run` of `signoff/saharsa_mpr.toml` and of `signoff/saharsa_mpr_1200mhz.toml`, `make checks`, `make test-mode-checks`. HEAD rebuilds 1.3's layout exactly as the ECO's start (`make -f flow/flow.mk final`) |
| 1.2 | b4eed37 | `git checkout b4eed37 && make signoff`: synthesis to GDS and views, `signoff run signoff/saharsa_mpr.toml`, `make checks`, `make test-mode-checks` |
| 1.1 | 2f44d2a | `git checkout 2f44d2a && make signoff`: rebuilds 1.0, signs it off, then builds the ECO of 1.1 and signs it off with `signoff/saharsa_mpr_eco.toml` |
| 1.0 | 2d9eb64 | `git checkout 2d9eb64 && make signoff` |

`make signoff` at HEAD rebuilds 1.3, makes 1.4's ECO and signs 1.4 off in both grades. `eco/` now holds 1.4's RTL change and connection table; 1.1's `eco/` files and configuration are gone from HEAD. The release notes ([doc/release_notes.rst](doc/release_notes.rst)) have a section for each release.

The picture (release 1.4, run 034) shows the four bank-pair tiles of SRAMs (slate) on the north edge, each lane's capture fence and FIFO write-side region (orange, outlined) above its pins on the south edge, the histogram port and output FIFO (red) at the east end, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue) and tracker (magenta), with the clock trunks in grey. Each spare island is ringed in green, each spare flop that 1.3 adds on `dsp_clk` and the lane clocks in magenta, and the 7 islands whose spares the ECO of 1.4 uses in yellow.

## Targets

Release 1.4 is the ECO layout of run 034 (commit c87fbdd), signed off against the specification's limits (1.0625 GHz) and the 1.2 GHz grade's locked limits. Where a figure depends on the grade, both are given; release 1.3's figure follows in brackets (run 032, commit 20c2b96). Figures marked *est.* rest on the SRAM's typical-only views. The release runs of both grades (run 035) printed the same setup, hold, power, throughput and cell figures.

| Target | Limit | Measured, release 1.4 (1.3) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | 1.0625 GHz: +33.4 ps (func, SS, lane 0's FIFO word into `drop_backlog`, a crossing timed by its 600 ps bound) (+33.4 ps); 1.2 GHz: +29.0 ps (func, SS, engine 3's divisor bit 0 into its y divider, a net the ECO loads) (+33.4 ps); shift and capture +337.4 ps (SS) | sign-off, run 034 |
| hold, every mode and corner | slack >= 0 | +9.5 ps worst (shift and capture, SS) (+9.4 ps); +10.5 ps at FF in all three modes (+10.5 ps) | sign-off, run 034 |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, tree, ports, pins, outline kept | 0, 0, 0, 0; `frozen` 7 of 7 against 1.3's routed DEF; 16 spare cells used, 37 nets rerouted | sign-off, run 034 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 316.2 / 34.2 ps (SS), 203.6 / 30.6 ps (FF) (316.2 / 34.2, 203.6 / 30.7 ps) | own check, run 034 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 127.9 / 1.8 ps (SS), 80.8 / 1.8 ps (FF) (the same) | own check, run 034 |
| lane clock pin to capture flops | <= 120 ps | 114.6 ps worst (lane 3, SS) (114.6 ps) | own check, run 034 |
| lane capture clock spread / data pin-to-D spread | <= 20 ps / <= 40 ps | 5.9 / 28.8 ps worst (the same) | own check, run 034 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 427.0 / 94.0 ps worst (the same) | own check, run 034 |
| SLVT share | <= 28% | 8.29% (8.29%) | own check, run 034 |
| starting utilization, outline | 53%, 2.5:1 | 53.12%, 2.500:1, outline, pins and order equal to 1.1's LEF; the LEF is 1.1's byte for byte (the same) | own checks, run 034 |
| die area goal | <= 31,000 um2 | 30,789 um2 (277.45 x 110.97 um) | sign-off, run 034 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 1.2 GHz: 2.52% VDD (17.6 mV), 2.44% VSS at 125.5 mW; 1.0625 GHz: 2.30% VDD (16.1 mV), 2.20% VSS at 115.0 mW (the same to 0.01 mW) *est.* | sign-off, run 034 |
| clock-pin slew at TT | <= 60 ps | 37.5 ps worst (37.5 ps) | sign-off, run 034 |
| slew on `test_mode` and `scan_en` nets, case analysis lifted | <= 320 ps | 220.9 ps (SS), 140.2 ps (TT), 121.9 ps (FF) (the same) | flow's check, run 034 |
| throughput | >= 3,200 events / 1,000 cycles at 1.0625 GHz; >= 2,830 at 1.2 GHz | 3,200 and 2,833, no drop | sign-off bench check, run 034 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | 99.1% lines, 99.1% branches; 28/30 and 17/20 caught, in both grades (the same) | sign-off, run 034 |
| DRC, LVS, routing | no error beyond a stock block's | pass, LVS pass, 0 router violations | sign-off, run 034 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass (662 unused spares left out, 16 used kept, the 2 used spare flops accepted as plain flops) | own checks, run 034 |
| capture with every SRAM read unknown | no unknown scan flop | pass | test-mode check, run 034 |
| ECO netlist with `MIN_COUNT` held at 0 against 1.3's netlist | equivalent | equivalent, 21,220 registers paired in every mode | own proof, run 034 |
| hand-off views in a parent | within 2 ps of the routed block | 3,896 figures in both grades' functional modes, shift and capture, worst 0.798 ps (0.799 ps) | own check, run 034 |
| spare cells | about 1% of cells, every cell within about 30 um, a spare flop on every clock domain | 678 cells in 55 islands and 9 single flops, 16 now used (2 flops, 14 gates in 7 islands), 662 free; free spare flops on core_clk (44), dsp_clk (1) and each lane clock | spare table, run 034 |
| cells (plan about 50,000) | | 63,029 at synthesis of 1.3's RTL, 73,404 after routing (the same); the synthesis of 1.4's RTL, sign-off's reference, has 62,816 | run 034 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench with its capture run (11 runs at depth 4, all runs at depths 8 and 16, coverage and mutants over their bars), the FIFO unit benches, synthesis, floorplan on 1.0's fixed outline with the lane and histogram port regions, scan by clock leaf, the `test_mode` and clock-gate-enable trees with their post-route limit check, spare islands, clock trees, routing, the ECO stage and GDS, the hand-off views of three modes with their parent check in both grades, and every target above. Capture is a sign-off mode (review findings T1 to T5 are closed with their tests, doc/design_review.rst). The 1.2 GHz grade is closed on release 1.3's layout (run 032): both configurations pass in every mode and corner with their figures recorded, the layout's functional SDC is a named flow setting, each grade has its hand-off SDC, and review findings G1 to G4 are answered. The test-mode equivalence, the four-state capture simulation and the capture run's mutants run on the routed netlist, each with a bad input built from it. Release 1.4's `MIN_COUNT` is closed in its RTL, model, `mincount` run, ECO layout and both grades' sign-offs (run 034); review findings M1 to M5 are answered with their tests, and both `--release` runs passed on the clean clone of c87fbdd (run 035).

Open:

- The 1.2 GHz grade's `mincount` run is an extra bench of its configuration, not a run of `design_1200mhz.json`: the grade's bench already has sign-off's bound of twelve runs. Coverage and mutants run it, and `make bench-1200mhz` runs it with the others (13 of 13), but sign-off's `bench` check does not, and a release leaves extra benches out: the grade's release run of 1.4 ran its twelve runs without it (run 035).
- The two spare flops that 1.4 uses are not scan flops, and `MIN_COUNT` reads 0 in test mode, so scan tests neither the bit nor its path into the engines. The test-mode gate on the run copy cannot be seen at the ports either, since in capture the counts are 0 or at least 7.
- Hold is thin: +9.5 ps worst (shift and capture, SS, a lane input into its capture flop) and +10.5 ps at FF in all three modes. The flow's own figure was +9.1 ps.
- Spare flops are not scan flops and hold no reset. Since 1.3 one stands on `dsp_clk` and at least one on each lane clock; 44 of the 46 on `core_clk` are still free after 1.4.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (review finding E5). Faults there are untestable by scan.
- Hold buffers on functional D pins timed on `scan_clk` stay: by `make hold-by-mode` (run 032, estimated wires), 548 buffers are needed in both shift and capture and 890 in all three modes. The 134 on `drop_backlog`'s D pins serve shift and capture at FF (-6.7 ps without them) and, within the flow's 10 ps margin, func at FF (+0.2 ps), so they stay; the grade's setup meets with them. That reading rests on the flow's timer with estimated wires: sign-off reports the worst path of each mode and corner only.
- Mutant survivors 29 (`lane_fifo.sv:203`, a word taken one edge early as the FIFO reopens after a core reset, which the interface allows) and 104 (`out_fifo.sv:233`, changes only `hist_data` while `hist_valid` is low): neither killed nor proved. Survivor 15 is proved equal, 91 and 108 are held unreachable by bench-side bound checks (tb/README.rst).
- The SRAM has a typical view only, so figures through it and its power are estimates.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth.
- The output FIFO's storage follows the placer near the banks; only its read side and the port are fenced at the east end.

## RTL freeze

The RTL was frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). Three changes followed:

1. The FIFO handshake phases take a known value after any order of the two resets (commit a20dbca), for the four-state unit bench of commit 0915451, which failed on the frozen RTL. It costs 320 cells at synthesis (63,059).
2. The test-mode change of release 1.1 (commit 53075dd): with the frozen RTL, SRAM read data reach scan flops in capture and are unknown there. Release 1.1 fixed and proved it as an ECO; release 1.2 applies 1.1's patch to `rtl/` unchanged (the record in the commit shows the patch on 2d9eb64's `rtl/` and an empty diff). 63,029 cells at synthesis.
3. `MIN_COUNT` of release 1.4 (commit 33f957a): the register bit, its run copy in the tracker and the engines' update condition, kept also as `eco/min_count.patch`. make applies it in reverse for 1.3's synthesis, which is byte for byte 1.3's netlist; the layout gets the change as a metal-only ECO.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO unit benches, sign-off's lock, design, bench, coverage and mutant checks, the bench at depths 8 and 16 with its bound checks and mutant proofs, the capture run's mutants, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds release 1.3 from its RTL to GDS, makes release 1.4's metal-only ECO and its views, runs the whole sign-off of both grades (`signoff/saharsa_mpr.toml`, then `signoff/saharsa_mpr_1200mhz.toml`), the own checks and the test-mode checks |
| `make -f flow/flow.mk metal-eco`, `make -f flow/flow.mk eco-picture` | the ECO stage alone on the rebuilt 1.3 database (`build/layout_1.4`); the picture with the used spares ringed |
| `make test-mode-checks` | the test-mode equivalence, the capture simulation, the functional comparison's bad input and the capture run's mutants, each with its bad input |
| `make check-test-nets-bad`, `make -f flow/flow.mk hold-by-mode [HOLD_BY_MODE_ENDS=REGEX]` | the post-route limit check on `test_mode` and `scan_en` stopping on the net as synthesis left it; the hold buffers sorted by the modes that need them, with the slack of chosen ends without their chains |
| `make path-classes CHECK_SDC=constraints/func_1200mhz.sdc CHECK_DIR=DIR CHECK_SPEF=build/checks/saharsa_mpr.spef` | setup misses at the grade's period by path class, with the hold-buffer delay on each class's failing paths (on a placement: `CHECK_DEF=build/layout/3_place/saharsa_mpr.def CHECK_SPEF= CHECK_TREE=0`) |
| `make checks` | the own checks of the targets that sign-off does not measure, the views in a parent, and the proof of the ECO netlist with `MIN_COUNT` held at 0 against 1.3's netlist (`make checks-bad` shows each failing on a bad input) |
| `make views`, `make handoff` | the hand-off views: GDS, LEF, Liberty per corner and mode (capture too), netlists, SPEF per corner, SDC per mode and parent fragments, the spare-cell table with the used spares, and the grade's functional SDC beside the specification's (`make views LAYOUT_DIR=build/layout_1.4` for 1.4); the copy into `handoff/1.4` |
| `make unit`, `make bench-depths` | the FIFO unit benches; the bench at lane FIFO depths 8 and 16 |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the views (`doc/views.rst`), release 1.1's ECO (`doc/eco.rst`), release 1.4's ECO (plan, "Release 1.4", and `eco/`), the per-lane capture table (`doc/lane_capture.rst`) and the release notes (`doc/release_notes.rst`). Run records are in runs/.
