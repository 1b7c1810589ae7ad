# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

![Layout of saharsa_mpr](doc/layout.png)

**Status: not signed off.** The whole design is built at full size, routed, and has been through a whole sign-off run (run 009, on run 008's layout): 27 checks pass, and the clock-pin slew at the typical corner (86.6 ps against 60 ps, on 139 lane capture registers) fails and stands in [signoff/pending](signoff/pending). A second whole run with `--record` gave the same verdict and wrote `runs/signoff.csv`. Every target that sign-off does not measure passes in the project's own checks.

The picture shows the four bank-pair tiles of SRAMs (slate) on the north edge, the lane capture and FIFOs (orange) above the lane pins on the south edge, the matchers (yellow), window table (green), crossbar (cyan), banks and count pairs (blue), tracker (magenta) and output FIFO and port (red), with the lane fences outlined in white and the clock trunks in grey.

## Targets

Sign-off figures are from run 009 and the own checks from run 008's final layout (commit f74150e). Figures marked *est.* rest on the SRAM's typical-only views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +28.9 ps worst (functional, SS, *est.*) | sign-off, run 009 |
| hold, every mode and corner | slack >= 0 | +3.3 ps worst (shift, FF) | sign-off, run 009 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 326.6 / 38.6 ps (SS), 214.0 / 28.4 ps (FF) | own check, run 008 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 191.4 / 2.7 ps (SS), 129.2 / 1.5 ps (FF) | own check, run 008 |
| lane clock pin to capture flops | <= 120 ps | 113.1 ps worst (lane 7, SS) | own check, run 008 |
| lane capture clock spread | <= 20 ps | 5.9 ps worst | own check, run 008 |
| lane data pin-to-D spread | <= 40 ps | 36.7 ps worst (lane 7, SS) | own check, run 008 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 334.7 / 51.5 ps worst | own check, run 008 |
| SLVT share | <= 28% | 5.1% | own check, run 008 |
| starting utilization, outline | 53%, 2.5:1 | 53.04%, 2.500:1 | own check, run 008 |
| static IR drop, 2 mW per SRAM | <= 3% per rail | 2.34% (16.4 mV) | sign-off, run 009 |
| clock-pin slew at TT | <= 60 ps | 86.6 ps (lane capture word registers) | sign-off, run 009 (open) |
| throughput | >= 3,200 events / 1,000 cycles | 3,200, no drop | sign-off bench check, run 009 |
| coverage, mutants | 90% lines and branches, 26/30 and 14/20 | pass | sign-off, run 009 |
| DRC, LVS, routing | no error beyond a stock block's | pass, 0 router markers | sign-off, run 009 |
| scan chains, four-state reset | every chain shifts, no unknown control output | pass, pass | own checks, run 008 |
| cells (plan about 50,000, ceiling 100,000) | | 62,727 at synthesis, 73,974 placed | run 000, run 009 |
| die | 2.5:1 at 53% | 277.45 x 110.97 um | run 008 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench (10 runs, coverage and mutants over their bars), synthesis, floorplan, scan, clock trees, routing, the ECO stage and GDS, the hand-off views (`make views`), and every target above but the clock slew.

Open:

- the clock-pin slew of the lane capture word registers at the typical corner (run 009);
- hold in shift mode at the fast corner is met by 3.3 ps only, and the data spread of lane 7 by 3.3 ps;
- the handshake phase registers of the FIFOs have no reset of their own. The four-state check passes on the final netlist, but a unit-level four-state test from all-unknown registers fails three of four reset orders. A reworked handshake that resets them exists but is not in the frozen RTL;
- six mutant survivors, within the bars, are argued unreachable in the bench's record but not proved.

## RTL freeze

The RTL is frozen at commit 2da3d9c (lane FIFO depth 4, 62,739 cells at synthesis). From there on an RTL change needs a reason from a report, a review finding or a failing test. The first such change waiting is the reset of the FIFOs' handshake phase registers, for the failing unit-level four-state test named above.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds every stage from the netlist to GDS, runs the whole sign-off and the own checks |
| `make checks` | the own checks of the targets that sign-off does not measure (`make checks-bad` shows each failing on a bad input) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the per-lane capture table (`doc/lane_capture.rst`).
