# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

![Layout of saharsa_mpr](doc/layout.png)

**Status: not signed off.** The whole design is built at full size and has been taken to GDS, and sign-off has been run on it. The items that still fail are listed in [signoff/pending](signoff/pending) with their figures, and below.

## Targets

Figures marked *est.* rest on the SRAM's typical-only timing view. Run numbers refer to [runs/](runs/README.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, functional, SS | slack >= 0 at 941 ps | +25.4 ps (*est.*) | sign-off, run 006 |
| hold, every mode and corner | slack >= 0 | -21.2 ps (shift, SS), -20.2 ps (FF) | sign-off, run 006 |
| core_clk insertion / skew | <= 350 ps / <= 80 ps | 335.3 / 43.5 ps (SS) | own check, run 005 |
| dsp_clk insertion / skew | <= 350 ps / <= 80 ps | 148.5 / 1.7 ps (SS) | own check, run 005 |
| lane clock pin to capture flops | <= 120 ps | 123.5 ps worst (lane 3, SS, with 5% derate), 111.9 ps nominal | own check, run 005 |
| lane capture clock spread | <= 20 ps | 6.6 ps | own check, run 005 |
| lane data pin-to-D spread | <= 40 ps | 29.3 ps | own check, run 005 |
| Gray pointer delay / spread | <= 600 ps / <= 150 ps | 366.2 / 39.7 ps | own check, run 005 |
| SLVT share | <= 28% | 6.0% | own check, run 005 |
| starting utilization, outline | 53%, 2.5:1 | 53.07%, 2.50:1 | own check, run 005 |
| static IR drop | <= 3% per rail | not yet measured | |
| throughput | >= 3,200 events / 1,000 cycles | 3,200 | sign-off bench check |
| cells (plan 50,000, ceiling 100,000) | | 62,739 at synthesis (depth 4) | run 000 |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass, 10 router markers | sign-off, run 006 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench (10 runs, 99.6% of lines, 99.3% of branches, mutants 26 of 30 and 18 of 20), synthesis, floorplan, scan, clock trees, routing and GDS, the own checks of the clocks, Gray pointers, cells and scan chains.

Open, each in signoff/pending:

- hold at the fast corner on lane capture-to-FIFO paths and in shift mode on the lane inputs;
- buffers on the ports;
- lane 5's port-register skew (122 ps against 117.6 ps);
- 10 router markers at SRAM clock pins;
- the four-state reset simulation, in which `hist_valid` stays unknown because the output FIFO's handshake registers have no reset;
- the lane clock insertion read with derates (lanes 3 and 4);
- static IR drop and power, not yet read, since the netlist reader stopped on a name clash that the flow has since removed.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis, placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | rebuilds every stage from the netlist to GDS, runs the whole sign-off and the own checks |
| `make checks` | the own checks of the targets that sign-off does not measure (`make checks-bad` shows each failing on a bad input) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan with its derivations (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the per-lane capture table (`doc/lane_capture.rst`).
