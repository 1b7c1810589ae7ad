# Saharsa-MPR

Saharsa-MPR is the spot-tracking macropixel router of a stacked SPAD depth sensor. It takes photon events on eight 16-bit DDR lanes, matches each SPAD against 64 spot windows, counts the hits into eight histogram banks and four count macros (12 SRAMs), moves the windows after every subframe, and streams the histograms to the depth processor on a 64-bit valid/ready port. It is one flat block, `saharsa_mpr`, in ASAP7 at 1.0625 GHz on the slow corner.

**Status: not signed off.** The design is being built. The table below says what has been measured and where.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 941 ps | not yet run | |

## Layout

Not yet built.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's design and bench checks, synthesis, placement, equivalence, early sign-off and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout and runs the whole sign-off |

The project needs the machine's sign-off command `signoff` and the tools listed in [tools/README.rst](tools/README.rst). Documents are in doc/: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`). Runs are recorded in runs/.
