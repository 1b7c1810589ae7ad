include = "signoff/saharsa_mpr.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/saharsa_mpr.synth.v"
def = "build/eco/layout/final/saharsa_mpr.def"
gds = "build/eco/layout/final/saharsa_mpr.gds"

# FROZEN 1.0 LAYOUT
# The ECO adds gates on named nets of the routed 1.0 layout and routes only the nets it touched.
[frozen]
start = "build/layout/final/saharsa_mpr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 100

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The tester's window at the pins in shift mode, which the specification leaves to the implementation.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan outputs in functional mode, where only the chains' last flops drive them and the parent ignores them.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_gray", "*_fifo.read_gray"]
reason = "Gray pointers of the lane FIFOs and the output FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_phase", "*_fifo.read_phase"]
reason = "reset handshake phases of each asynchronous FIFO, a two-bit Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.sweep_active"]
reason = "the SRAM clearing sweep holds each lane FIFO's read side, which the lane side learns through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "each chain's last flop drives its scan output, which the parent reads only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.g_row*.entry"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dsp_rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "raw resets enter only the two-flop reset synchronizer of their own domain"

[[crossing]]
scheme = "reset"
from = ["*u_lane_reset_sync.u_sync.stage2", "u_core_reset_sync.u_sync.stage2", "u_dsp_reset_sync.u_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset enters the far side of its FIFOs through a second two-flop synchronizer there"

# FAULTS
# The capture simulation reads the routed netlist, which the fault changes in the copy.
[[fault]]
name = "forward_gate_on_scan_en"
build = "make eco-fault-forward-scan-en"
command = "make capture-sim"
says = "capture_sim: FAIL"
needs = ["build/eco/layout/final/saharsa_mpr.v", "build/layout/final/saharsa_mpr.v"]

# HAND-OFF VIEWS
# The views of release 1.1, built from the ECO's database into build/eco/views and committed in handoff/1.1.
[[rebuilt]]
committed = "handoff/1.1/lef/saharsa_mpr.lef"
built = "build/eco/views/lef/saharsa_mpr.lef"

[[rebuilt]]
committed = "handoff/1.1/lib/saharsa_mpr_*.lib"
built = "build/eco/views/lib/saharsa_mpr_*.lib"
