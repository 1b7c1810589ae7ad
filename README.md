# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

![Layout of saharsa_mpr, release 1.1](doc/layout_1.1.png)

**Status: release 1.1 signed off; release 1.0 still rebuilds and signs off.** `make signoff` from a clean clone of commit 2f44d2a with an empty build folder rebuilt release 1.0 exactly (final DEF of run 017), signed it off (`SIGNOFF PASS saharsa_mpr: 31 passed; not applicable: frozen, antenna, levels`), ran its own checks (7 of 7), then built the ECO of release 1.1, signed it off with `signoff/saharsa_mpr_eco.toml` (`SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels`) and passed the 1.0 checks on the 1.1 layout (7 of 7) and the checks of the change (9 of 9), all in 101 minutes (run 023). `signoff run signoff/saharsa_mpr_eco.toml --release` on the same clone then ended in `SIGNOFF PASS saharsa_mpr_eco: 32 passed; not applicable: antenna, levels` too, with the planted fault caught and the main figures within 2% of the record, in 29 minutes. Commit 2f44d2a is release 1.1 and commit 2d9eb64 release 1.0 ([doc/release_notes.rst](doc/release_notes.rst)); neither is tagged.

Release 1.1 keeps SRAM read data out of the scan flops in capture, as a functional ECO on the routed 1.0 layout ([doc/eco.rst](doc/eco.rst)): 29 cells added, no 1.0 cell moved, removed or resized, functional mode unchanged. `signoff/pending` is empty.

The picture (release 1.1, run 022) shows the four bank-pair tiles of SRAMs (slate) on the north edge, each lane's capture fence and FIFO write-side region (orange, outlined) above its pins on the south edge, the histogram port and output FIFO (red) above the histogram pins at the east end, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue) and tracker (magenta), with the clock trunks in grey. The 29 cells of release 1.1's ECO are ringed in green.

## Targets

Release 1.1 is the layout of run 022, the ECO on run 017's routed database, with its sign-off and own checks from run 023 (commit 2f44d2a). Where release 1.0 differs, its figure follows in brackets (layout run 017, sign-off runs 018 and 019, commit 2d9eb64). Figures marked *est.* rest on the SRAM's typical-only views.

| Target | Limit | Measured, release 1.1 (1.0) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +22.4 ps worst (functional, SS, lane FIFO read; *est.* where an SRAM is on the path) (+23.9 ps) | sign-off, run 023 |
| hold, every mode and corner | slack >= 0 | +9.8 ps worst (shift, FF, `scan_in[2]`) | sign-off, run 023 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 328.5 / 43.7 ps (SS) (328.3 / 43.5 ps), 213.6 / 33.7 ps (FF) (213.5 / 33.6 ps) | own check, run 023 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 128.1 / 1.4 ps (SS), 80.7 / 1.8 ps (FF) | own check, run 023 |
| lane clock pin to capture flops | <= 120 ps | 114.9 ps worst (lane 3, SS) | own check, run 023 |
| lane capture clock spread | <= 20 ps | 5.2 ps worst | own check, run 023 |
| lane data pin-to-D spread | <= 40 ps | 27.3 ps worst (lane 5, SS) | own check, run 023 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 458.1 / 106.6 ps worst | own check, run 023 |
| SLVT share | <= 28% | 4.1% | own check, run 023 |
| starting utilization, outline | 53%, 2.5:1 | 53.11%, 2.500:1 | own check, run 023 |
| die area goal | <= 31,000 um2 | 30,789 um2 (277.45 x 110.97 um) | sign-off, run 023 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 2.30% VDD (16.1 mV), 2.26% VSS | sign-off, run 023 |
| clock-pin slew at TT | <= 60 ps | 35.4 ps worst, no pin over | sign-off, run 023 |
| throughput | >= 3,200 events / 1,000 cycles | 3,200, no drop | sign-off bench check, run 023 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | 99.1% lines, 99.1% branches (98.9%); 28/30 and 17/20 caught | sign-off, run 023 |
| DRC, LVS, routing | no error beyond a stock block's | pass, LVS pass, 0 opens or shorts | sign-off, run 023 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass | own checks, run 023 |
| hand-off views in a parent | within 2 ps of the routed block | 1,648 figures, worst 0.883 ps (0.878 ps) | own check, run 023 |
| ECO: cells moved, removed / added (1.1 only) | 0, 0 / <= 100 | 0, 0 / 29 | sign-off, run 023 |
| capture with every SRAM read unknown (1.1 only) | no unknown scan flop | none after one capture or three (1.0: 960 after one) | own check, run 023 |
| cells (plan about 50,000) | | 63,041 at synthesis of the patched RTL, 72,909 after the ECO (63,059, 72,880) | runs 022, 023 |

## What is closed and what is open

Closed: the RTL of every unit at full size with the FIFO handshake reset (the only change after the RTL freeze), the testbench (10 runs at depth 4, all runs at depths 8 and 16, coverage and mutants over their bars), the FIFO unit benches, synthesis, floorplan with the lane and histogram port regions, scan by clock leaf, clock trees, routing, the ECO stage and GDS, the hand-off views with their parent check, and every target above. For release 1.1: the test-mode patch, the ECO on the routed 1.0 database, its own sign-off with the frozen check, the test-mode equivalence, the equivalence with 1.0, the four-state capture simulation, the capture run of the bench with its mutants, and hand-off SDC that stands alone.

Open:

- Capture is timed only as an analysis with the flow's timer (`make capture-timing`, run 023: setup +333.5 / +474.0 ps and hold +13.8 / +13.0 ps at SS / FF, no miss of 42,263 hold endpoints). It is not a mode of the sign-off constraints, and sign-off has not timed it.
- Capture does not test the field select of the SRAM word, the SRAM's read data into the forward mux or the read-data wires into the flush and tracker words (design review E5). Faults there are untestable by scan.
- Mutant survivors 28 in 1.0's draw, 29 in 1.1's (`lane_fifo.sv:203`, a word taken one edge early as the FIFO reopens after a core reset, which the interface allows), and 104 (`out_fifo.sv:233`, changes only `hist_data` while `hist_valid` is low): neither killed nor proved. Survivor 15 is proved equal, 91 and 108 are held unreachable by bench-side bound checks (tb/README.rst). The eight mutants of the new gates are all caught.
- The largest class of hold buffers (1,966 of 3,464, run 017) sits on functional D pins timed in shift mode, between domains that share `scan_clk` there. Removing it needs a timing exception with its proof, which is not made.
- Thin margins: lane inputs' hold in shift mode at SS +14.6 ps, `scan_in[2]` hold at FF +9.8 ps, setup at SS +22.4 ps (run 023); lane 3 insertion 114.9 of 120 ps.
- The SRAM has a typical view only, so figures through it and its power are estimates.
- Cells are 26% over the 50,000 of the first plan at the smallest accepted lane FIFO depth (63,059 at synthesis of 1.0, 63,041 of the patched RTL).
- The output FIFO's storage follows the placer near the banks; only its read side and the port are fenced at the east end.

## RTL freeze

The RTL was frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). One change followed, for a failing test: the FIFO handshake phases take a known value after any order of the two resets (commit a20dbca), for the four-state unit bench of commit 0915451, which failed on the frozen RTL. It costs 320 cells at synthesis (63,059).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO unit benches, sign-off's lock, design, bench, coverage and mutant checks, the bench at depths 8 and 16 with its bound checks and mutant proofs, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds release 1.0 from the RTL to GDS and the views, runs its whole sign-off and own checks, then builds and signs off release 1.1 (`make eco-signoff`) |
| `make eco-layout`, `make eco-views` | release 1.1: the patched RTL and its synthesis, the ECO on the routed 1.0 database, its GDS; its views |
| `make eco-checks`, `make eco-own-checks` | the own checks of 1.0 on the 1.1 layout; the checks of the change: capture simulation, equivalence runs, the capture bench run and its mutants, capture timing, each with its bad input |
| `make checks` | the own checks of the targets that sign-off does not measure, and the views in a parent (`make checks-bad` shows each failing on a bad input) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner and mode, netlists, SPEF per corner, SDC per mode and parent fragments |
| `make unit`, `make bench-depths` | the FIFO unit benches; the bench at lane FIFO depths 8 and 16 |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the views (`doc/views.rst`), release 1.1 (`doc/eco.rst`), the per-lane capture table (`doc/lane_capture.rst`) and the release notes (`doc/release_notes.rst`). Run records are in runs/.
