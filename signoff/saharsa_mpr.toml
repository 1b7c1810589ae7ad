include = "signoff/saharsa_mpr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/saharsa_mpr.synth.v"
def = "build/layout/final/saharsa_mpr.def"
gds = "build/layout/final/saharsa_mpr.gds"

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
[[fault]]
patch = "tests/faults/bank_forward_unmasked.patch"
fails = "bench:run/test=fields*"
release = true

[[fault]]
patch = "tests/faults/count_forward_unmasked.patch"
fails = "bench:run/test=fields*"
release = true

[[fault]]
patch = "tests/faults/control_reserve_removed.patch"
fails = "bench:run/test=fullfifo*"
release = true

# The crossings are searched in the synthesized netlist, which stands in for the layout.
[[fault]]
patch = "tests/faults/read_pointer_binary.patch"
build = "make synth && make -f tests/faults/faults.mk netlist-def"
fails = "crossings:synchroniser/*_fifo.write_gray"
release = true

[[fault]]
name = "capture_out_of_fence"
build = "make -f tests/faults/faults.mk capture-moved"
command = "make check-lanes"
says = "check_lanes: FAIL (lane 3"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/lef/saharsa_mpr.lef"
built = "build/views/lef/saharsa_mpr.lef"

[[rebuilt]]
committed = "handoff/lib/saharsa_mpr_*.lib"
built = "build/views/lib/saharsa_mpr_*.lib"
