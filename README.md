# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

![Layout of saharsa_mpr](doc/layout.png)

**Status: release 1.0 signed off; release 1.1 being signed off.** `make signoff` from a clean clone of commit 2d9eb64 with an empty build folder rebuilt the final layout (run 017) exactly, ran the whole sign-off and the own checks, and ended in `SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`, with every own check passing and `signoff/pending` empty (run 019). `signoff run --release` on the same clone then ended in SIGNOFF PASS too, with all five planted faults caught. Commit 2d9eb64 is release 1.0 ([doc/release_notes.rst](doc/release_notes.rst)).

Release 1.1 keeps SRAM read data out of the scan flops in capture, as a functional ECO on the routed 1.0 layout ([doc/eco.rst](doc/eco.rst)): 27 cells added, none of 1.0 moved, removed or resized (run 020). Its own sign-off configuration, `signoff/saharsa_mpr_eco.toml`, and its whole run from a clean clone are not yet recorded here.

The picture (run 017) shows the four bank-pair tiles of SRAMs (slate) on the north edge, each lane's capture fence and FIFO write-side region (orange, outlined) above its pins on the south edge, the histogram port and output FIFO (red) above the histogram pins at the east end, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue) and tracker (magenta), with the clock trunks in grey.

## Targets

The layout is run 017 (flow commit 71d4927, RTL a20dbca). Sign-off figures come from its whole sign-off run 018 on commit 8f255c7 with the layout copied in, repeated exactly by the release run 019 (commit 2d9eb64), the own checks from `make checks` on the same layout. Figures marked *est.* rest on the SRAM's typical-only views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +23.9 ps worst (functional, SS, lane FIFO read, *est.* where an SRAM is on the path) | sign-off, run 018 |
| hold, every mode and corner | slack >= 0 | +9.8 ps worst (shift, FF, `scan_in[2]`) | sign-off, run 018 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 328.3 / 43.5 ps (SS), 213.5 / 33.6 ps (FF) | own check, run 017 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 128.1 / 1.4 ps (SS), 80.7 / 1.8 ps (FF) | own check, run 017 |
| lane clock pin to capture flops | <= 120 ps | 114.9 ps worst (lane 3, SS) | own check, run 017 |
| lane capture clock spread | <= 20 ps | 5.2 ps worst | own check, run 017 |
| lane data pin-to-D spread | <= 40 ps | 27.3 ps worst (lane 5, SS) | own check, run 017 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 458.1 / 106.6 ps worst | own check, run 017 |
| SLVT share | <= 28% | 4.1% | own check, run 017 |
| starting utilization, outline | 53%, 2.5:1 | 53.11%, 2.500:1 | own check, run 017 |
| die area goal | <= 31,000 um2 | 30,789 um2 (277.45 x 110.97 um) | sign-off, run 018 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 2.30% VDD (16.1 mV), 2.26% VSS | sign-off, run 018 |
| clock-pin slew at TT | <= 60 ps | 35.4 ps worst, no pin over | sign-off, run 018 |
| throughput | >= 3,200 events / 1,000 cycles | 3,200, no drop | sign-off bench check, run 018 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | 99.1% lines, 98.9% branches; 28/30 and 17/20 caught | sign-off, run 018 |
| DRC, LVS, routing | no error beyond a stock block's | pass (258 rules), LVS pass, 0 opens or shorts | sign-off, run 018 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass | own checks, run 017 |
| hand-off views in a parent | within 2 ps of the routed block | 1,648 figures, worst 0.878 ps | own check, run 017 |
| cells (plan about 50,000) | | 63,059 at synthesis, 72,880 after routing | run 017 |

## What is closed and what is open

Closed: the RTL of every unit at full size with the FIFO handshake reset (the only change after the RTL freeze), the testbench (10 runs at depth 4, all runs at depths 8 and 16, coverage and mutants over their bars), the FIFO unit benches, synthesis, floorplan with the lane and histogram port regions, scan by clock leaf, clock trees, routing, the ECO stage and GDS, the hand-off views with their parent check, and every target above.

Open:

- Mutant survivors 28 (`lane_fifo.sv:203`, a word taken one edge early as the FIFO reopens after a core reset, which the interface allows) and 104 (`out_fifo.sv:233`, changes only `hist_data` while `hist_valid` is low): neither killed nor proved. Survivor 15 is proved equal, 91 and 108 are held unreachable by bench-side bound checks (tb/README.rst).
- The largest class of hold buffers (1,966 of 3,464, run 017) sits on functional D pins timed in shift mode, between domains that share `scan_clk` there. Removing it needs a timing exception with its proof, which is not made.
- Thin margins: lane inputs' hold in shift mode at SS +14.6 ps, `scan_in[2]` hold at FF +9.8 ps, setup at SS +23.9 ps (run 018); lane 3 insertion 114.9 of 120 ps (run 017).
- Capture in scan test is not a mode of the constraints and is not timed. The SRAM has a typical view only, so figures through it and its power are estimates.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth (63,059 at synthesis).
- The output FIFO's storage follows the placer near the banks; only its read side and the port are fenced at the east end.

## RTL freeze

The RTL was frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). One change followed, for a failing test: the FIFO handshake phases take a known value after any order of the two resets (commit a20dbca), for the four-state unit bench of commit 0915451, which failed on the frozen RTL. It costs 320 cells at synthesis (63,059).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO unit benches, sign-off's lock, design, bench, coverage and mutant checks, the bench at depths 8 and 16 with its bound checks and mutant proofs, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds every stage from the RTL to GDS and the views, runs the whole sign-off and the own checks |
| `make checks` | the own checks of the targets that sign-off does not measure, and the views in a parent (`make checks-bad` shows each failing on a bad input) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner and mode, netlists, SPEF per corner, SDC per mode and parent fragments |
| `make unit`, `make bench-depths` | the FIFO unit benches; the bench at lane FIFO depths 8 and 16 |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the views (`doc/views.rst`), the per-lane capture table (`doc/lane_capture.rst`) and the release notes (`doc/release_notes.rst`). Run records are in runs/.
