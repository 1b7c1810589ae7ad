# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

![Layout of saharsa_mpr, release 1.2](doc/layout.png)

**Status: release 1.2 signed off (SIGNOFF PASS) and released: `signoff run signoff/saharsa_mpr.toml --release` on a clean clone of commit b4eed37, rebuilt by `make signoff` (exact final DEF, 31 checks passed, own checks 8 of 8, test-mode checks 8 of 8), ended in `SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels` with all eight planted faults caught (run 028).**

**1.2 GHz grade (release 1.3, step one), open:** the grade's cases (`tests/cases/1200mhz`) and `design_1200mhz.json` pass on 1.2's RTL at 0.833 ns (12 of 12 runs, throughput 2,833 per 1,000 cycles; run 029). The grade's whole sign-off on release 1.2's layout fails setup only (func, SS: -75.3 ps, 177 endpoints, -2,723 ps in all) beside its unrecorded figures; IR drop 2.61% at the grade's power *est.* (run 030). Both misses stand in `tb/pending`. A trial of the flow at 0.833 ns on 1.2's unchanged netlist met the grade (sign-off setup +21.8 ps, hold +10.2 ps, 9.28% SLVT, outline and pins of 1.1), so the closure proposal needs no RTL change (run 031, not released; both in runs/030_grade_baseline.rst). Closing the grade (step two) is open. CI, with the grade's `--only lock,design,bench` step, passed 12 of 12 steps from a clean clone with an empty HOME in 8.4 minutes (commit a5a80b0).

Release 1.2 is the tape-out base. It rebuilds the block with release 1.1's test-mode change in the RTL, capture as a third sign-off mode (`func`, `shift`, `capture`) and 55 islands of spare cells for a later metal-only ECO, on the outline, pins and pin order of 1.0 and 1.1 (the block LEF is byte for byte 1.1's). Its sign-off has no open item; `tb/pending` holds the grade's two open rows only. Releases are named by commit, none is tagged:

| Release | Commit | Rebuild and sign-off |
|---|---|---|
| 1.2 | b4eed37 | `make signoff` at that commit (or HEAD): synthesis to GDS and views, `signoff run signoff/saharsa_mpr.toml`, `make checks`, `make test-mode-checks` |
| 1.1 | 2f44d2a | `git checkout 2f44d2a && make signoff`: rebuilds 1.0, signs it off, then builds the ECO of 1.1 and signs it off with `signoff/saharsa_mpr_eco.toml` |
| 1.0 | 2d9eb64 | `git checkout 2d9eb64 && make signoff` |

`make signoff` at HEAD builds and signs off 1.2 only; its `eco/` files and 1.1's configuration are gone from HEAD. The release notes ([doc/release_notes.rst](doc/release_notes.rst)) have a section for each release.

The picture (release 1.2, run 026) shows the four bank-pair tiles of SRAMs (slate) on the north edge, each lane's capture fence and FIFO write-side region (orange, outlined) above its pins on the south edge, the histogram port and output FIFO (red) at the east end, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue) and tracker (magenta), with the clock trunks in grey. Each spare island is ringed in green.

## Targets

Release 1.2 is the layout of run 026 (commit df612b0's flow), signed off in run 026 and rebuilt and signed off from a clean clone in run 027 (commit b4eed37). Where release 1.1 differs, its figure follows in brackets (runs 022 and 023, commit 2f44d2a). Figures marked *est.* rest on the SRAM's typical-only views.

| Target | Limit | Measured, release 1.2 (1.1) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +20.5 ps worst (func, SS, lane 0 FIFO to `drop_backlog`) (+22.4 ps); capture, a sign-off mode since 1.2, +368.6 ps worst (SS) (1.1 timed capture only as an analysis, +339.4 ps) | sign-off, run 026 |
| hold, every mode and corner | slack >= 0 | +6.9 ps worst (FF, one matcher path in func, shift and capture) (+9.8 ps, shift) | sign-off, run 026 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 329.5 / 36.7 ps (SS) (328.5 / 43.7 ps), 214.3 / 32.9 ps (FF) (213.6 / 33.7 ps) | own check, run 026 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 132.4 / 1.4 ps (SS) (128.1 / 1.4 ps), 82.7 / 1.4 ps (FF) (80.7 / 1.8 ps) | own check, run 026 |
| lane clock pin to capture flops | <= 120 ps | 114.6 ps worst (lane 6, SS); lane 3 112.0 ps (114.9 ps, lane 3) | own check, run 026 |
| lane capture clock spread | <= 20 ps | 6.2 ps worst (5.2 ps) | own check, run 026 |
| lane data pin-to-D spread | <= 40 ps | 27.7 ps worst (lane 7, SS) (27.3 ps) | own check, run 026 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 448.0 / 98.5 ps worst (458.1 / 106.6 ps) | own check, run 026 |
| SLVT share | <= 28% | 7.1% (4.1%) | own check, run 026 |
| starting utilization, outline | 53%, 2.5:1 | 53.12% (53.11%), 2.500:1, outline, pins and order equal to 1.1's LEF | own checks, run 026 |
| die area goal | <= 31,000 um2 | 30,789 um2 (277.45 x 110.97 um) | sign-off, run 026 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 2.36% VDD (16.5 mV), 2.16% VSS (2.30%, 2.26%) *est.* | sign-off, run 026 |
| clock-pin slew at TT | <= 60 ps | 40.6 ps worst (35.4 ps) | sign-off, run 026 |
| slew on `test_mode` and `scan_en` nets, case analysis lifted | <= 320 ps | 243.1 ps (SS), 177.6 ps (TT), 146.8 ps (FF) | flow's check, run 026 |
| throughput | >= 3,200 events / 1,000 cycles | 3,200, no drop | sign-off bench check, run 026 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | 99.1% lines, 99.1% branches; 28/30 and 17/20 caught | sign-off, run 026 |
| DRC, LVS, routing | no error beyond a stock block's | pass, LVS pass, 0 router violations | sign-off, run 026 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass (660 spares left out) | own checks, run 026 |
| capture with every SRAM read unknown | no unknown scan flop | none after one capture or three | own check, run 026 |
| hand-off views in a parent | within 2 ps of the routed block | 2,432 figures in three modes, worst 0.891 ps (1,648, 0.883 ps) | own check, run 026 |
| spare cells | about 1% of cells, every cell within about 30 um | 660 cells in 55 islands (0.90%), 73.8 um2, farthest cell 18.1 um | flow, run 026 |
| cells (plan about 50,000) | | 63,029 at synthesis, 73,438 after routing (63,041, 72,909) | runs 026 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench with its capture run (11 runs at depth 4, all runs at depths 8 and 16, coverage and mutants over their bars), the FIFO unit benches, synthesis, floorplan on 1.0's fixed outline with the lane and histogram port regions, scan by clock leaf, the `test_mode` and clock-gate-enable trees with their post-route limit check, spare islands, clock trees, routing, the ECO stage and GDS, the hand-off views of three modes with their parent check, and every target above. Capture is a sign-off mode (review findings T1 to T5 are closed with their tests, doc/design_review.rst). The test-mode equivalence, the four-state capture simulation and the capture run's mutants run on 1.2's own netlist, each with a bad input built from it.

Open:

- The 1.2 GHz grade is not closed: on release 1.2's layout its sign-off misses setup by 75.3 ps (func, SS) and has no recorded figures (run 030, `tb/pending`). The proposal (runs 030 and 031) is to let the flow repair against the grade's period; its trial met both configurations' timing on 1.2's netlist but has no views and is not released.
- Hold at FF is thin: +6.9 ps on one matcher path in all three modes (+9.8 ps in 1.1). The flow's own figure was +8.0 ps.
- No spare flop is on `dsp_clk`, so a metal-only fix that needs a new `dsp_clk` register cannot use the spares. Spare flops are not scan flops and hold no reset.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (review finding E5). Faults there are untestable by scan.
- Hold buffers on functional D pins timed on `scan_clk` stay: by `make hold-by-mode` (run 026, estimated wires), 901 buffers are needed in both shift and capture and 791 in all three modes, so capture needs the same D-pin buffers that shift does and no exception could remove them. The earlier open item, which called them shift-only, was wrong.
- Mutant survivors 29 (`lane_fifo.sv:203`, a word taken one edge early as the FIFO reopens after a core reset, which the interface allows) and 104 (`out_fifo.sv:233`, changes only `hist_data` while `hist_valid` is low): neither killed nor proved. Survivor 15 is proved equal, 91 and 108 are held unreachable by bench-side bound checks (tb/README.rst).
- The SRAM has a typical view only, so figures through it and its power are estimates.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth.
- The output FIFO's storage follows the placer near the banks; only its read side and the port are fenced at the east end.

## RTL freeze

The RTL was frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). Two changes followed:

1. The FIFO handshake phases take a known value after any order of the two resets (commit a20dbca), for the four-state unit bench of commit 0915451, which failed on the frozen RTL. It costs 320 cells at synthesis (63,059).
2. The test-mode change of release 1.1 (commit 53075dd): with the frozen RTL, SRAM read data reach scan flops in capture and are unknown there. Release 1.1 fixed and proved it as an ECO; release 1.2 applies 1.1's patch to `rtl/` unchanged (the record in the commit shows the patch on 2d9eb64's `rtl/` and an empty diff). 63,029 cells at synthesis.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO unit benches, sign-off's lock, design, bench, coverage and mutant checks, the bench at depths 8 and 16 with its bound checks and mutant proofs, the capture run's mutants, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds release 1.2 from the RTL to GDS and the views, runs its whole sign-off, the own checks and the test-mode checks |
| `make test-mode-checks` | the test-mode equivalence, the capture simulation, the functional comparison's bad input and the capture run's mutants, each with its bad input |
| `make check-test-nets-bad`, `make hold-by-mode` | the post-route limit check on `test_mode` and `scan_en` stopping on the net as synthesis left it; the hold buffers sorted by the modes that need them |
| `make path-classes CHECK_SDC=constraints/func_1200mhz.sdc CHECK_DIR=DIR CHECK_SPEF=build/checks/saharsa_mpr.spef` | setup misses at the grade's period by path class, with the hold-buffer delay on each class's failing paths (on a placement: `CHECK_DEF=build/layout/3_place/saharsa_mpr.def CHECK_SPEF= CHECK_TREE=0`) |
| `make checks` | the own checks of the targets that sign-off does not measure, and the views in a parent (`make checks-bad` shows each failing on a bad input) |
| `make views`, `make handoff` | the hand-off views: GDS, LEF, Liberty per corner and mode (capture too), netlists, SPEF per corner, SDC per mode and parent fragments, the spare-cell table; the copy into `handoff/1.2` |
| `make unit`, `make bench-depths` | the FIFO unit benches; the bench at lane FIFO depths 8 and 16 |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the views (`doc/views.rst`), release 1.1's ECO (`doc/eco.rst`), the per-lane capture table (`doc/lane_capture.rst`) and the release notes (`doc/release_notes.rst`). Run records are in runs/.
